============================
Hand-off to chip integration
============================

Sardoal-LDPC is delivered as one hard block, ``sardoal_ldpc``, in ASAP7 for a
1.0 GHz core clock at SS (0.63 V, 100 C). It contains eight placements of the
channel partition ``ldpc_channel``, each with its 11 SRAM macros, and the shared
top logic in a spine between the two rows of partitions. The ports and registers
are specified in the interface specification, the design in the specification,
and the order in which software starts the block in the integration notes.

Both levels of the 2,000 MT/s grade are signed off in release 1.1 (commit
8121c72). At the release bars the partition gave SIGNOFF PASS with 29 checks
(run 12) and the top with 30 checks (run top 16), and the clean rebuild of
release 1.1 gave the same verdicts. Release 1.1 keeps the layouts of release 1.0
and adds the scan capture mode to sign-off, the idle watch at the macros' pins,
the stand-alone SDC files and the top's Liberty in scan shift. Release 1.2
(commit 3e6bef0) keeps those layouts and adds the 2,133 MT/s grade (section
Speed grade 2133). The signoff/pending list is empty.

The layouts of release 1.3, not yet released, keep the partitions of its
candidate 0358f19 and lay out both tops again for the order of the MBIST status
bits (interface specification, section Test access port). The outlines, every
pin and the partitions' placement are those of release 1.2 (``make
check-dropin``), and the scan chains keep the lengths and inversions below. In
a clean clone of 4b7d533 every level gives SIGNOFF PASS at the release bars
(run record "Sense input hold against the flat reference"): the top at SS
setup +13.3 ps and at FF hold +10.8 ps at 2,000 MT/s, +34.1 ps and +5.6 ps at
2,133 MT/s. The project's flat timing of the whole design, which reads the
partitions' netlists and parasitics in place of their views, meets setup and
hold in every mode at both grades; the top's ECO repairs the sense inputs' hold
from the earlier of the top's reference register and the flat one, so a chip
timer that reads the block flat with these constraints sees the sense inputs
meet hold as well.

The coordinates, pin counts and supply shapes below were read from the routed
top of run top 10 and its views. Run top 11 kept that layout, and the rebuild
from a clean checkout of commit 73b5dbf reproduced it byte for byte. Coordinates
are in um from the block's lower left corner.

Views
=====

``make views`` writes the views of both levels into ``build/views/`` (``make
signoff`` also writes them at its end).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``sardoal_ldpc/sardoal_ldpc.gds``
     - Merged layout of the top with its partitions and memories.
   * - ``sardoal_ldpc/sardoal_ldpc.lef``
     - Abstract of the top: outline, 972 signal pins, VDD and VSS pins on M9 at
       the bump sites, and obstructions over the whole outline on M1 to M9.
   * - ``sardoal_ldpc/sardoal_ldpc_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models of the top in the functional mode, written from the routed
       top with extracted wires. The corners are SS (0.63 V, 100 C), TT (0.70 V,
       25 C) and FF (0.77 V, 0 C).
   * - ``sardoal_ldpc/sardoal_ldpc_shift_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models of the top in scan shift, for the chip's test-mode timing.
       The data ports, the scan ports among them, are timed against ``tck``.
   * - ``sardoal_ldpc/sardoal_ldpc.v``
     - Netlist of the top after its ECO stage, with the scan chains stitched.
       It instantiates ``ldpc_channel`` eight times.
   * - ``sardoal_ldpc/sardoal_ldpc.spef``
     - Parasitics of the top's own nets.
   * - ``sardoal_ldpc/sardoal_ldpc.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - Constraints of the top in the modes ``func``, ``shift`` and ``capture``,
       as sign-off times them.
   * - ``ldpc_channel/ldpc_channel.gds``
     - Layout of the routed partition with its memories.
   * - ``ldpc_channel/ldpc_channel.lef``
     - Abstract of the partition, the one the top was built on.
   * - ``ldpc_channel/ldpc_channel_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models of the partition at the same corners.
   * - ``ldpc_channel/ldpc_channel.v``
     - Netlist of the routed partition, with its four scan chains.
   * - ``ldpc_channel/ldpc_channel.spef``
     - Parasitics of the routed partition.
   * - ``ldpc_channel/ldpc_channel.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - Constraints of the partition in the same three modes.

The top's folder also holds ``sardoal_ldpc_views.sdc`` and
``sardoal_ldpc_shift_views.sdc``, the constraints without ``set_driving_cell``
from which the timing models were written, and the log of each mode's and
corner's session. The shift models are written with ``scan_en`` free, as the
layout flow times the shift mode, so that their arcs cover shift and capture
under ``tck`` and ``scan_en`` keeps its own setup and hold arcs. Each level's
SPEF comes from one extraction with the kit's only set of RC rules, so one file
serves every corner.
The memories' views are the kit's, with Liberty copies at
``build/channel/lib/`` from which the placeholder power has been removed.

The SDC files stand alone. The project's own constraints source the sign-off
installation's port-budget helper, which counts each budget from the register
clock pin nearest the mean clock arrival of the routed layout. In the hand-off
files each budget is written out as that helper gave it, for example
``set_input_delay -clock clk -reference_pin [get_pins
{u_spine0.skid_word[18]$_DFFE_PP_/CLK}] -max 400 $sense_in``, and the case
analysis that sign-off applies in each mode (``scan_en`` and ``scan_mode``) is
written without its condition. Every exception keeps its reason. The reference
pins were chosen at SS, on the routed layout with sign-off's own parasitics, and
they are the pins that sign-off uses at SS. At FF sign-off picks the pin nearest
the FF mean, which can be another register (in the top's functional mode,
``u_concentrator.beat_data[310]$_DFFE_PP_/CLK`` for ``clk``). The chip's timer
will then count the budgets from the SS pin at every corner.

``make check-views-sdc`` times each level and mode at SS once with the project's
constraints and once with the hand-off file, and fails unless the worst setup and
hold slacks agree to 0.1 ps. The figures are in the run record of the hand-off
constraints.

To time the block flat, read the top's netlist with the partition's, the top's
SPEF, the partition's SPEF under each instance ``u_chan0`` to ``u_chan7``, the
top's SDC of the mode and ``constraints/sardoal_ldpc_flat.sdc``. The last file is
not copied into ``build/views/``. It keeps each partition's reset release free of
a hold and removal check, as the partition's own constraints do.

Floorplan
=========

The outline is 432.864 x 400.41 um. The partitions are 95.31 x 156.06 um and
stand in two rows of four at a pitch of 107.136 um, which leaves plain channels
of 11.826 um between neighbours. The north row is placed R0 and the south row MX,
so every partition has its sense pins towards the die edge and its other pins
towards the spine.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - instances
     - orientation
     - lower left corners
   * - ``u_chan0`` to ``u_chan3``
     - R0
     - x = 7.776, 114.912, 222.048, 329.184, y = 240.3
   * - ``u_chan4`` to ``u_chan7``
     - MX
     - same x, y = 4.05

The spine runs from y = 160.11 to 240.3 um and holds the top's own cells. The
strips between the partitions and the north and south edges hold only the sense
ports' buffers and hold cells.

The keep-out for the controller's process and thermal monitor is 40 x 40 um, from
(256.432, 180.205) to (296.432, 220.205), on the spine's centre line 60 um east
of the block's centre. It carries a placement blockage and routing blockages on
M1 to M7, and the layout has no cell and no M1 to M7 shape inside it. The block's
M8 and M9 supply straps pass over it. Note that the LEF obstructs the whole
outline, the keep-out included, so the monitor must be placed from these
coordinates.

Pins
====

Every signal pin lies on the die edge, at least two routing tracks from the
next. Each sense pin stands straight in front of the partition pin that it
feeds, on the same layer. On the west and east edges the groups are interleaved,
so their order should be read from the LEF.

.. list-table::
   :header-rows: 1
   :widths: 10 8 18 30 34

   * - edge
     - pins
     - layers
     - position
     - groups
   * - north
     - 264
     - M5
     - 66 per channel, from x = 19.88 to 39.08 for channel 0 and 107.136 um
       further for each next channel
     - sense ports of channels 0 to 3 (``sns<k>_valid``, ``_ready``, ``_cells``,
       ``_bin``, ``_tag``, ``_attempt``)
   * - south
     - 264
     - M5
     - as the north edge, channels 4 to 7 below channels 0 to 3
     - sense ports of channels 4 to 7
   * - west
     - 405
     - M4 (235), M6 (170)
     - y = 162.13 to 238.24, within the spine
     - host bus (271 pins), AXI4-Lite (114) and ``axi_phase``, retry requests
       (16), ``clk``, ``rst_n`` and ``rst_axi_n``
   * - east
     - 39
     - M4 (24), M6 (15)
     - y = 162.13 to 238.29, within the spine
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``scan_mode``,
       ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]``

Power
=====

The block has one supply, VDD, and its ground, VSS. Power enters only from bumps
above the block, 8 x 8 of them on a 50 um grid centred on the outline. Bump (i, j)
for i, j = 0 to 7 has its centre at x = 41.432 + 50i and y = 25.205 + 50j, and is
VDD where i + j is even and VSS where it is odd, so the lower left bump is VDD.
The kit has no bump or redistribution layer, so each 16 x 16 um bump pad is
represented by the pieces of its net's M9 straps under it. These are the LEF's
power pins (128 shapes of VDD, 96 of VSS), and the chip's bumps must land on
them.

The bumps feed a mesh of 1.6 um straps on M9 (vertical) and M8 (horizontal),
each net at a 5 um pitch, VDD and VSS alternating 2.5 um apart.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - layer
     - VDD strap centres
     - VSS strap centres
   * - M9
     - x = 9.776 + 5n, to x = 419.776
     - x = 12.276 + 5n, to x = 422.276
   * - M8
     - y = 2.54 + 5n, to y = 397.54
     - y = 5.04 + 5n, to y = 395.04

M7 straps of 0.544 um, each net at a 10.8 um pitch, join the mesh to the
partitions' M6 supply straps and to the spine's M5 and M6 straps and M1 and M2
rails. The M8 and M9 straps run to the outline, but the block is meant to be fed
through its bumps alone. The LEF obstructs M8 and M9 over the whole block, so the
chip's own mesh stops at the outline. A chip mesh with the same pitch and
offsets would abut the block's straps in the merged layout, but the LEF has no
pins there and no such join was checked.

The specification's limit on static drop, 3% per rail at 1.25 times full-load
power, is 2.4% at full-load power. The locked sign-off limits share it as 1.8%
from the bumps to the partition pins and 0.6% inside a partition. Sign-off takes
each bump's M9 shapes as an ideal source, so any drop in the chip up to the
bumps comes on top of the block's figures.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 26 12 12 38

   * - clock
     - source
     - func
     - shift
     - notes
   * - ``clk``
     - port ``clk``, west edge
     - 1.0 ns
     - 10 ns
     - Must run while ``rst_n`` is asserted. In shift it reaches only the AXI
       clock divider.
   * - ``axi_clk``
     - ``clk`` divided by 2 inside the block
     - 2.0 ns
     - replaced by ``tck``
     - Synchronous to ``clk``, forwarded on ``axi_phase``. The AXI4-Lite master
       samples and drives on the rising edge of ``axi_phase``. Both stop while
       ``rst_n`` and ``rst_axi_n`` are asserted together.
   * - ``tck``
     - port ``tck``, east edge
     - 10 ns
     - 10 ns
     - Asynchronous to ``clk``. In shift it clocks every register. It may be
       parked while the TAP is unused.

Every clock has 30 ps of setup and 10 ps of hold uncertainty, with derates of 5%
on cells and nets. The crossings between ``tck`` and the core clocks pass through
two-flop synchronizers, and the constraints bound their spread to one ``clk``
period.

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 12 34

   * - mode
     - constraints
     - ``scan_mode``
     - ``scan_en``
     - use
   * - func
     - ``sardoal_ldpc.sdc``
     - 0
     - 0
     - mission mode, with ``scan_mode`` and ``scan_en`` tied to 0
   * - shift
     - ``sardoal_ldpc_shift.sdc``
     - 1
     - 1
     - scan shift at up to 100 MHz on ``tck``

Scan capture runs with ``scan_mode`` at 1 and ``scan_en`` at 0, also on ``tck``.

Resets
======

The three resets are active low. Each asserts asynchronously and is released
through reset synchronizers inside the block, so the chip need not time the
release against a clock. The constraints keep only a bound of 800 ps on each
reset's way from its port to its synchronizers, and the timing models show that
bound as a setup arc.

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 42

   * - reset
     - domain
     - minimum length
     - notes
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles
     - ``clk`` must run throughout, because the block's registers take the
       reset on clock edges.
   * - ``rst_axi_n``
     - ``axi_clk``
     - 16 ``clk`` cycles (8 ``axi_clk`` cycles)
     - May be released with ``rst_n`` or in either order.
   * - ``trst_n``
     - ``tck``
     - 2 ``tck`` cycles (20 ns)
     - May stay low, with ``tck`` parked, for as long as the TAP is unused.

The specification derives each length (section Minimum reset lengths) and gives
the power-up order (section Power-up order). What the ports show during each
reset is given in the interface specification, section Resets at the ports.

Port budgets
============

The block assumes the delays below outside it. They count from the mean arrival
of the clock at the block's registers, so the clock tree inside the block is part
of the timing models' arcs. Every timed port has a minimum delay of 0, and every
input is driven by a BUFx4_ASAP7_75t_R.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - ports (func)
     - clock
     - input delay
     - output delay
     - load
   * - ``sns<k>_valid``, ``_cells``, ``_bin``, ``_tag``, ``_attempt``
     - ``clk``
     - 400 ps
     -
     -
   * - ``sns<k>_ready``
     - ``clk``
     -
     - 400 ps
     - 4 fF
   * - ``host_ready``
     - ``clk``
     - 550 ps
     -
     -
   * - ``host_valid``, ``_data``, ``_chan``, ``_tag``, ``_status``, ``_last``
     - ``clk``
     -
     - 550 ps
     - 10 fF
   * - ``rty_ready``
     - ``clk``
     - 500 ps
     -
     -
   * - ``rty_valid``, ``_chan``, ``_tag``, ``_attempt``, ``_shift``
     - ``clk``
     -
     - 500 ps
     - 5 fF
   * - AXI4-Lite inputs
     - ``axi_clk``
     - 900 ps
     -
     -
   * - AXI4-Lite outputs
     - ``axi_clk``
     -
     - 900 ps
     - 5 fF
   * - ``tms``, ``tdi``
     - ``tck``
     - 2,000 ps
     -
     -
   * - ``tdo``
     - ``tck``
     -
     - 2,000 ps
     - 5 fF
   * - ``scan_in[15:0]``
     - ``clk``
     - 100 ps
     -
     -
   * - ``scan_out[15:0]``
     - ``clk``
     -
     - 100 ps
     - 5 fF
   * - ``rst_n``, ``rst_axi_n``, ``trst_n``
     - none
     - 800 ps bound
     -
     -
   * - ``clk``, ``tck``, ``scan_mode``, ``scan_en``
     - none
     - driver only
     -
     -

In the shift mode the tester drives and samples every port around ``tck``, with
2,000 ps outside (a fifth of the period) in each direction. ``axi_phase``
carries ``tck`` then and is not timed as data.

Test
====

Scan chains
-----------

The block is full scan, with 16 chains from ``scan_in[k]`` to ``scan_out[k]``.
Chain k runs through two of the four chains of partition ``u_chan<k/2>`` (its
chains 0 and 1 for even k, 2 and 3 for odd k) and then through a band of 303 or
304 of the top's flops. To shift, set ``scan_mode`` and ``scan_en`` to 1 and
clock ``tck`` at up to 100 MHz. ``tck`` then replaces ``clk`` and ``axi_clk``
inside the block, and every clock gate is open. The reset synchronizers, the TAP
and the AXI divider's phase flop are off the chains, so ``rst_n``, ``rst_axi_n``
and ``trst_n`` must be held high during a scan test. In the table, a chain that
inverts gives out the complement of the bit shifted in.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - chain
     - partition
     - flops
     - inverts
   * - 0
     - ``u_chan0``
     - 3,561
     - yes
   * - 1
     - ``u_chan0``
     - 3,562
     - no
   * - 2
     - ``u_chan1``
     - 3,561
     - yes
   * - 3
     - ``u_chan1``
     - 3,563
     - yes
   * - 4
     - ``u_chan2``
     - 3,561
     - yes
   * - 5
     - ``u_chan2``
     - 3,562
     - no
   * - 6
     - ``u_chan3``
     - 3,561
     - yes
   * - 7
     - ``u_chan3``
     - 3,563
     - yes
   * - 8
     - ``u_chan4``
     - 3,562
     - no
   * - 9
     - ``u_chan4``
     - 3,562
     - no
   * - 10
     - ``u_chan5``
     - 3,561
     - yes
   * - 11
     - ``u_chan5``
     - 3,563
     - yes
   * - 12
     - ``u_chan6``
     - 3,562
     - no
   * - 13
     - ``u_chan6``
     - 3,562
     - no
   * - 14
     - ``u_chan7``
     - 3,561
     - yes
   * - 15
     - ``u_chan7``
     - 3,563
     - yes

The lengths and inversions are those that the scan shift check traced and shifted
on the final netlist in run top 11.

MBIST
-----

The MBIST controller runs March C- on all 88 macros at once, and can be reached
from AXI4-Lite or from the TAP. The steps of a run, with what software must do
before and after it, are given in the integration notes (section MBIST), and the
registers' addresses and fields in the interface specification (sections
Register map and MBIST control).

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - access
     - start
     - status and result
   * - AXI4-Lite
     - a write of 1 to bit 0 of MBIST_CTRL
     - MBIST_CTRL (running, done, refused, pass) and MBIST_FAIL (one bit per
       partition)
   * - TAP
     - instruction MBIST_START, then Update-DR with 1
     - instruction MBIST_STATUS, which captures the same four bits and
       MBIST_FAIL

Test access port
----------------

The TAP follows IEEE 1149.1 and has no boundary register. ``tdo`` changes on the
falling edge of ``tck``. It has no output enable and drives 0 outside the
Shift-IR and Shift-DR states, so where several TAPs share the chip's test port,
the block's ``tdo`` is chained or multiplexed, never wired onto a shared line.
The codes, capture values and register lengths are given in the interface
specification, section Test access port.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - instruction
     - use at integration
   * - IDCODE
     - Selected in Test-Logic-Reset. Identifies the block. Its manufacturer
       field is 0 in the delivered layout (see Known limitations).
   * - MBIST_START
     - Starts an MBIST run.
   * - MBIST_STATUS
     - Reads the run's status and the fail bit of each partition.
   * - BYPASS
     - Selected by every other code. A one-bit register for a chain of TAPs.

Spare cells
-----------

Both levels hold spare cells in their base layers for metal-only fixes: 28
clusters in each partition and 15 in the top's spine, each with inverters,
buffers, NAND2, NOR2, AOI22, OAI22, XOR2, XNOR2 and two flops on a tie-low net,
and a clock gate in every fourth cluster. The specification's section Spare
cells gives the mix, the grid and the rule by which a cell counts as a spare.
The spare map of each level (``ldpc_channel_spares.txt`` and
``sardoal_ldpc_spares.txt`` among the views) lists every spare with its cell,
position and cluster.

A fix that needs a flop cleared by a reset must use one of the asynchronously
reset flops (DFFASRHQNx1, set and reset tied high until used). There is one in
each partition, in the cluster nearest the reset synchronizer, and one in each
of the top's clusters beside the TAP and beside the clock and reset block.
Examples are a TAP register bit, which ``trst_n`` must clear while ``tck`` is
parked, and a bit that the power-up reset must clear before ``rst_n`` rises.
A scan flop has no asynchronous reset, so it serves only fixes whose value is
set by the clock (a register field, a sticky bit cleared by software, a
pipeline stage). A used scan flop must be stitched into a scan chain, and the
chain lengths in section Scan chains then grow by one.

Setting the IDCODE manufacturer field (Known limitations) is a likely first
fix of this kind. Synthesis folds the code's constant bits into the TAP's
capture logic, so the fix changes a few gates of that logic, and the TAP's own
cluster stands beside it.

Speed grade 2133
================

The block also comes in a grade for 2,133 MT/s channels, with the core clock at
1,066.7 MHz (937.5 ps). It has the same RTL, ports, registers, function and
cycle counts as the 2,000 MT/s grade described above, and it drops into the same
place in the chip floorplan. Only its timing differs. The specification gives
the grade's design (section Speed grades).

Status
------

The grade is signed off at both levels in release 1.2 (run record "Grade 2133,
run g02 and top g02: sign-off at 937.5 ps"): setup +13.5 ps (partition) and
+26.8 ps (top) at SS, hold +8.2 ps and +5.3 ps at FF. The partition gives
SIGNOFF PASS at the release bars (29 checks) and the top too (30 checks); the
run record and the release record ("Release 1.2") give both.

Views
-----

``make GRADE=2133 views`` writes the grade's views into
``build/views_2133/ldpc_channel/`` and ``build/views_2133/sardoal_ldpc/``, with
the same file names as the 2,000 MT/s views (for example
``build/views_2133/sardoal_ldpc/sardoal_ldpc.lef`` and
``build/views_2133/ldpc_channel/ldpc_channel_shift.sdc``). They come from the
grade's own layouts in ``build/channel_2133`` and ``build/top_2133``, its own
constraints and the parasitics of its own sign-off runs. The memories' Liberty
copies without placeholder power are at ``build/channel_2133/lib/``. The SDC
files of each mode are written at SS and at FF, as for the 2,000 MT/s grade, and
their reference pins are the registers that sign-off picks on the grade's
layouts, which need not be those of the 2,000 MT/s files. ``make GRADE=2133
check-views-sdc`` times each level and mode with the project's and the written
SDC and keeps its reports in ``build/viewcheck_2133/``. No run record covers the
grade's views or that check yet.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - clock
     - func at 2,000 MT/s
     - func at 2,133 MT/s
     - notes
   * - ``clk``
     - 1.0 ns
     - 937.5 ps
     - 10 ns in shift and capture at both grades.
   * - ``axi_clk``
     - 2.0 ns
     - 1.875 ns
     - Still ``clk`` divided by 2 inside the block, forwarded on ``axi_phase``.
   * - ``tck``
     - 10 ns
     - 10 ns
     - Scan shift and capture at up to 100 MHz at both grades.

The reset minimum lengths are counted in cycles and stay as they are (16 ``clk``
cycles for ``rst_n`` and ``rst_axi_n``, 15 ns at the grade), and so does the
800 ps bound on each reset's way to its synchronizers. An MBIST run takes about
2.4 us at 1,066.7 MHz. The timing models' limitation on the AXI4-Lite ports
carries over, so a chip timer that reads them checks these ports within 937.5 ps
unless told otherwise, where the block gives them 1.875 ns.

Port budgets
------------

Every port budget of section Port budgets holds at the grade unchanged in
picoseconds, with the same clocks, drivers, loads and minimum delays of 0. For
example, the sense inputs still assume 400 ps outside the block and the
AXI4-Lite ports 900 ps against ``axi_clk``. The chip therefore sees the same
numbers at both grades, while the block has 62.5 ps less inside on every path
of ``clk``.

Drop-in
-------

The grade has the outline of the 2,000 MT/s grade (432.864 x 400.41 um) and its
partition the same 95.31 x 156.06 um, with the eight partitions at the same
positions and orientations. Every signal pin keeps its name, direction, layer,
shape and position (972 at the top, 231 at the partition), and the keep-out,
bump grid and supply mesh are laid by the same commands. The same chip floorplan
therefore takes either grade.

``make check-dropin`` (and ``make GRADE=2133 check-dropin``) compares the
grade's partition abstract, partition DEF and top DEF with the released
interface of release 1.2, which ``flow/released/`` keeps: the partition's
outline and its 233 abstract pins, and the top's outline, its 974 pins and the
eight partition placements. The reference is generated by ``make
released-interface`` from a build of that release and is not edited. The check
fails on a changed outline, a moved partition or any moved or changed pin,
supply pins included. A partition pin may move only if it is listed with the
run record that moved it, and no pin is listed. ``make signoff`` runs it at both
grades, with its failing case (a copy with one partition pin and one top pin
moved). It does not compare the supply mesh itself.

Sign-off configurations
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - grade
     - partition
     - top
   * - 2,000 MT/s
     - ``signoff/ldpc_channel.toml``
     - ``signoff/sardoal_ldpc.toml``
   * - 2,133 MT/s
     - ``signoff/ldpc_channel_2133.toml``
     - ``signoff/sardoal_ldpc_2133.toml``

Each configuration includes its own locked limits, and the two grades' limits
differ only in the clock periods and the memories' specified power (1.6 mW per
64 x 64, 1.92 mW per 128 x 64 and 1.067 mW per 256 x 32 macro at the grade). The
grade's top configuration reads the grade's partition run
(``build/signoff/ldpc_channel_2133/report.json``) and the abstract in
``build/top_2133/abstract/``. Both grade configurations run the power workload
with the testbench clock at 0.9375 ns.

Known limitations
=================

Mutants. The partition's benches catch 27 of its 30 drawn mutants, which meets
the bar, and the three survivors are proved to change no output
(``make check-mutant-proofs``). Release 1.0 listed a fourth survivor here, a read
enable of a check-store memory stuck at 1, which could show at the ports only
if MBIST ran during decoding. It is closed in 1.1: the testbenches watch every
macro's enable pins and the root clock gates while a partition is idle, on the
RTL and on the netlists, and every partition run catches it. The count can vary
by one with the machine's load, because the sign-off command's own proof of
mutant 25 sometimes finishes within its time limit.

Memories. The kit gives the memories a typical timing view only, and the same
view serves at SS and FF. The partition's constraints derate the memories by 10%,
early and late, in place of the 5% on other cells, and every timing figure that
passes through a memory is an estimate. The views' power figures are
placeholders, so power is computed with 1.5 mW per 64 x 64, 1.8 mW per 128 x 64
and 1.0 mW per 256 x 32 macro. The kit has no layout of the memories either. The
GDS holds a drawn abstract of each (its pins with their labels and its supply
rails, cut back 40 nm from the pins of the 256 x 32 memory), and DRC and LVS ran
on those abstracts.

DRC windows. At the top's size the sign-off command runs the deck on a drawn
sample of 361 of the top's 1,804 windows. Five draws (the default draw and seeds
2 to 5) found no marker outside the rules that a stock block also breaks, and
together cover at least 949 and at most 1,053 windows (DRC coverage of the top,
in the run records). At least 751 windows were not run through the deck. The
partition's drc check samples 36 of its 160 windows (run 12).

Power and IR drop. Power and static IR drop are judged over the workload's
full-load phase. The top drops 1.27% (VDD) and 1.57% (VSS) against its share of
1.8%, and the partition 0.29% against 0.6% (runs top 12 and 10). Memory power is
the specified figure in every phase, since the views' own figures are
placeholders.

Timing models. The Liberty views model the functional mode only, and leave out
exceptions given with ``-through`` or ``-to``, which can make them tighter than
the block. They time the AXI4-Lite ports against every rising edge of ``clk``,
so a chip timer that reads them checks these ports within 1.0 ns unless it is
told otherwise, where the block gives them 2.0 ns. ``axi_phase`` has no arc from
``clk``. The AXI4-Lite interface is therefore best timed from the netlists, SPEF
and SDC. The area in the views is the cells' area, not the outline's (66,319 um2
at the top and 7,848 um2 in the partition, in the views written during run
top 11).

Flat read. ``sardoal_ldpc_flat.sdc`` carries the partition's reset exception and
its 10% derate on the memories (commit 930e668), so a flat read times the
partitions as their own constraints do.

Constraints. Both levels' SDC files source the sign-off command's helper
(``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which counts the port
budgets from the mean clock arrival at the registers. A tool outside this
installation needs that helper, or must give the same reference itself.

Scan capture. Sign-off times the shift mode with ``scan_en`` held at 1. Capture
on ``tck`` (``scan_mode`` 1, ``scan_en`` 0) was timed and repaired only by the
layout flow, which leaves ``scan_en`` free in that mode.

IDCODE. The manufacturer field of the IDCODE is 0. It is set by a parameter of
the TAP's RTL, so the chip's own code needs a rebuild of the block or a
metal-only fix with the spare cells (section Spare cells).

Figures
=======

Each figure names the run that made it and the commit at which it ran.

.. list-table::
   :header-rows: 1
   :widths: 34 36 14 16

   * - figure
     - value
     - run
     - commit
   * - sign-off, top
     - SIGNOFF PASS at the release bars, 30 checks, modes func, shift and capture
     - top 16
     - 0349352
   * - sign-off, partition
     - SIGNOFF PASS at the release bars, 29 checks, modes func, shift and capture
     - 12
     - 0349352
   * - scan capture, both levels
     - hold +8.0 ps at FF, setup limited by the reset bounds
     - 11 and top 15
     - f29fc58
   * - setup slack, top (worst mode and corner)
     - +42.2 ps (func, SS)
     - top 13
     - d0d63af
   * - hold slack, top
     - +8.0 ps (shift, FF)
     - top 13
     - d0d63af
   * - setup and hold slack, partition
     - +31.1 ps and +8.0 ps
     - 10
     - 5db200d
   * - flat timing, setup
     - +42.2 ps (SS, func)
     - make check-flat-timing
     - 930e668
   * - flat timing, hold
     - +17.7 ps (SS, func), +43.7 ps (SS, shift), +8.9 ps (FF, func), +15.9 ps (FF, shift)
     - make check-flat-timing
     - 930e668
   * - flat timing, capture
     - setup +460.0 ps (SS), hold +1.8 ps (SS) and +2.7 ps (FF)
     - make check-flat-timing
     - f29fc58
   * - static IR drop at full load, top
     - 1.27% (VDD), 1.57% (VSS)
     - top 12
     - e9f193c
   * - static IR drop at full load, partition
     - 0.29%
     - 10
     - 5db200d
   * - power at full load, SS, top
     - 219.2 mW, each partition counted at 26.95 mW
     - top 13
     - d0d63af
   * - power at full load, SS, partition
     - 26.95 mW, of which 16.96 mW in the memories
     - 10
     - 5db200d
   * - DRC, top
     - five draws of 361 windows, no marker beyond the stock rules, at least 949 of 1,804 windows covered
     - top 16, DRC coverage
     - 5d01a5c
   * - gate-level runs, top
     - 20 of 20 pass
     - top 16
     - 0349352
   * - scan shift, final netlist of the top
     - 16 chains of 3,561 to 3,563 flops pass
     - top 11
     - f12b7cd
   * - MBIST, final netlists
     - 11 and 88 macros pass from AXI and from the TAP, a planted fault is seen from both
     - MBIST netlist simulation
     - d0d63af
   * - mutants caught, partition
     - 27 of 30 (17 of 20 in control)
     - 12
     - 0349352
   * - mutants caught, top
     - 27 of 30 (17 of 20 in control)
     - top 16
     - 0349352
