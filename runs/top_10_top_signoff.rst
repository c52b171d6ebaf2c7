Top run 10: whole sign-off of the routed top
============================================

Three whole runs of ``signoff run signoff/sardoal_ldpc.toml`` on the ECO database of run 09
and its GDS, merged with the routed partition's own GDS. Each run decided the next change.

**First run.** Structure, equivalence and the RTL check failed on ``axi_phase``, with a loop
and two drivers on one net, and the routed netlist did not build for the gate-level runs.
The clock-tree stage had put a second buffer between the port buffer that placement gives
every switching port and the port itself, and moved the port to a new net. The old net,
still called ``axi_phase``, lost its port, and sign-off's netlist took it for the port. The
hand-placed buffer is gone. The same fault stopped the workload, whose AXI master runs on
``axi_phase``, so power and IR drop had no activity. Four unread AXI address bits (the byte
address below the word) are now allowed, with their reason.

**Second run.** All but the gate-level runs and the IR drop passed, DRC and LVS included.
The drop read 2.03% on VDD and 2.11% on VSS, at the centres of the north-west and
south-west partitions, against the top's 1.6%. The largest currents ran in M8 and M9 next
to the partitions (up to 4.5 mA in one M8 strap), where each partition's 25 mW enters the
mesh. The kit allows M8 and M9 straps of 2 um at most, so they now come at a 5 um pitch
instead of 10 um, and the bumps feed each strap under their 16 um pads every 2 um instead of
at three points.

**Third run.** Every check but the gate-level runs passed. Its figures are in
``runs/signoff.csv`` (``--record``).

.. code-block:: text

   PASS  slack        48 of 48 items passed, 179 s
   PASS  power        4 of 4 items passed, 770 s
   PASS  routing      6 of 6 items passed, 795 s
   PASS  lvs          7 of 7 items passed, 912 s
   PASS  ir           2 of 2 items passed, 1425 s
   Percentage drop  : 1.17 %      (VDD)
   Percentage drop  : 1.44 %      (VSS)
   FAIL  gatesim      0 of 20 items passed, 596 s
   PASS  drc          3 of 3 items passed, 2469 s
   SIGNOFF FAIL sardoal_ldpc (not signed off): 27 passed; failed: gatesim; open: levels

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
     - third run
   * - setup WNS (worst mode and corner)
     - +23.7 ps
     - +42.7 ps
     - +42.2 ps
   * - hold WNS
     - +7.9 ps
     - +8.4 ps
     - +8.0 ps (shift, FF)
   * - IR drop VDD / VSS (limit 1.6%)
     - not run
     - 2.03% / 2.11%
     - 1.17% / 1.44%
   * - power at full load (SS)
     - not run
     - 200.6 mW (197.7 mW in the partitions)
     - 200.6 mW (197.7 mW in the partitions)
   * - DRC markers judged (stock rules aside)
     - 0
     - 0
     - 0 (299,033 in stock rules)
   * - standard-cell area
     - 3,483 um2
     - 3,536 um2
     - 3,538 um2
   * - checks failed
     - gatesim, equiv, rtl, structure, power, ir, record
     - gatesim, ir
     - gatesim

The gate-level runs fail on the synthesized netlist as on the routed one: the partition's
assertion ``posterior_read_after_write_back`` fires 2 ns after a random start, while the
core reset is still on its way through the synchronizers. The RTL runs of the same tests
pass and both netlists prove equivalent to the RTL, so the row stands in the pending list
for the partition's assertion. The levels check stays open while the partition's own
sign-off is.
