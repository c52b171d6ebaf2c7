Top run 08: clock trees balanced against the routed partitions
===============================================================

Run 07 built the top's trees on an abstract written from the placed partition and missed
hold at every sense input. This run takes the abstract from the routed partition and
builds the trees in ``flow/top/cts.tcl`` in five steps, each settled by reading the paths.

**Partition views.** The abstract stage extracted the partition's wires without handing
them to the timer (``extract_parasitics`` without ``-for_timing``), so its views gave a
clock insertion of 154 to 215 ps at SS. With the extracted wires timed, the views give
199 to 268 ps at SS and 111 to 147 ps at FF (min and max clock tree paths, first table
entry). The tree builder reads these and clocks the partitions' pins that much ahead of the
top's registers.

**Test clock.** The tree builder traced ``tck`` through the two clock muxes and balanced
the TAP's registers against the whole core tree behind them (run 07: 20 levels, 511 ps
between TAP registers). The muxes' test inputs now leave ``tck`` while the trees are built.
``tck`` gets a tree of its own (4 to 5 levels, 17 ps of skew), and afterwards the muxes take
it from the nearest net of that tree. In scan shift every other register sits behind the
muxes, so the TAP's part of the tree goes behind a chain of buffers that brings it in step
with the core registers (17 buffers, 945 ps against 933 ps), and the AXI mux gets its test
clock through a chain that makes up for its shallower tree (12 buffers, 322 ps).

**AXI clock.** The tree builder held the AXI tree back for hold (CTS-0957, 241 ps) and then
balanced the divider like any register, so the AXI registers ended 444 ps after the clk
registers and every path between the two domains needed that much hold padding (run 07:
1,923 hold buffers in the first pass). The builder now holds no tree back, and the divider's
clock pin moves up its branch, with a buffer of its own and delay cells, until the AXI
registers arrive with the clk registers (679 against 688 ps at SS). The clk registers that
read the divider get a buffer that takes them off the clock network, so that hold repair
can pad them. The forwarded ``axi_phase`` port has a buffer of its own, which took 20 fF
off the mux's output.

**Partition pins.** The sense inputs come from ports with a minimum delay of 0, so each
partition's pin must lead the top's registers by the hold time that its view gives at the
sense pins (199 ps at SS, 120 ps at FF), while its outputs into the spine want the pin as
late as possible. Where a partition misses at either corner, the branch that serves only
partition pins moves up the tree a net at a time; two of the eight moved one net. Copies of
the clock muxes made by the tree builder lost their test inputs, so gates are no longer
copied.

**Shift mode.** The flow's repair now times the shift constraints as a second mode at
both corners, which caught the paths from the TAP and the AXI registers into the core
registers that only shift times (up to -421 ps before the TAP chain).

.. code-block:: text

   cts: clk registers at 687.5 ps, AXI registers at 1105.2 ps, divider at 702.8 ps, wanted at 285.2 ps
   cts: divider clocked at 278.6 ps, AXI registers at 679.1 ps
   cts: in scan shift the core registers sit 520.8 ps and the AXI registers 204.5 ps behind their muxes; 12 buffers add 322.1 ps
   cts: TAP registers at 945.2 ps after 17 buffers, core registers in scan shift at 933.1 ps
   [INFO CTS-0901]  Latency 383.2 - 669.4 ps, skew 286.2 ps, largest slew at a register 37.5 ps, wire 10664 um
   cts: slow, worst setup slack 34.4 ps, worst hold slack 15.7 ps
   cts: fast, worst setup slack 202.0 ps, worst hold slack 10.0 ps

The clk tree's "skew" counts the partitions' pins, which lead on purpose. Figures at the
clock tree stage, on estimated wires:

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - run 08
   * - partition insertion in the views (SS)
     - 0 ps (placed partition)
     - 199 to 268 ps
   * - setup WNS at SS
     - +2.6 ps
     - +34.4 ps
   * - hold WNS at SS / FF
     - -59.4 ps / not timed
     - +15.7 ps / +10.0 ps
   * - hold WNS in scan shift (SS / FF)
     - not timed
     - +15.7 ps / +10.0 ps
   * - tck tree levels, skew
     - 20, 511 ps
     - 4 to 5, 17 ps (TAP behind 17 delay buffers)
   * - AXI registers after clk registers
     - 444 ps
     - -8 ps
   * - largest clock slew at a register (SS)
     - 438 ps
     - 37.5 ps
   * - standard-cell area after the stage
     - 3,121 um2
     - 3,189 um2

The hold repair still pads the partitions' outputs into the spine, because their window
between the sense inputs' hold and the outputs' hold is narrow at FF once 5% derates act
on the top's 690 ps of tree: a partition that padded its own sense inputs by its clock
insertion would let the top clock its pins later and spare most of these cells.
Unchecked here: routing and sign-off (run 09).
