Top run 11: gate-level runs, flat timing and the whole sign-off
===============================================================

Run top 10 left two misses on the routed top: the gate-level runs (0 of 20) and the
flat read of the top with its partitions. The layout of run top 10 is unchanged here.

**Gate-level runs.** The top's netlist simulations read the partition as RTL, with its
memory-rule assertions. From a random start the partition's synchronized reset can
read as released before the core reset arrives, and the posterior check then fired
on random in-flight marks (column 37 of 36, at 2 ns). The assertions now start once
``reset_n`` has been low for 8 cycles (commit db51a32, see partition run 08). The
synthesized netlist did not change.

**Own checks on the final netlist.** The scan, reset and MBIST simulations and the
power, SLVT, gating and flat checks had read the top's routed netlist before the ECO
stage, and the scan shift had not run on the top at all (commit 183d19e). On the ECO
netlist all sixteen top chains (3,561 to 3,563 flops) shift, the four-state reset
check and the MBIST run pass, and the planted faults fail.

**Flat timing.** With the final layouts the flat read met setup (+42.2 ps) and hold
at SS, but hold at FF missed by 28.1 ps in both modes (TNS -155.6 ps), all on
removal checks at the partitions' reset synchronizers:

.. code-block:: text

   u_chan0/u_reset_sync.meta$_DFF_PN0_/RESETN   381.2  353.1  -28.1 (VIOLATED)
   u_chan4/u_reset_sync.meta$_DFF_PN0_/RESETN   380.8  358.5  -22.3 (VIOLATED)
   u_chan5/u_reset_sync.meta$_DFF_PN0_/RESETN   368.3  352.3  -16.0 (VIOLATED)

The path runs from the spine's reset register to the partition's ``rst_n`` pin. The
partition's own constraints give ``rst_n`` no hold check, since its synchronizer's
second stage resolves a late release of the first, and the flat read had lost that
exception. ``constraints/sardoal_ldpc_flat.sdc`` carries it through the partition
pins (commit f12b7cd), and flat timing then passes:

=========================  ==========  ==========
flat check                 before      after
=========================  ==========  ==========
setup, SS, func            +42.2 ps    +42.2 ps
hold, SS, func             +16.3 ps    +17.4 ps
hold, SS, shift            +20.6 ps    +43.7 ps
hold, FF, func             -28.1 ps    +8.9 ps
hold, FF, shift            -28.1 ps    +15.9 ps
=========================  ==========  ==========

**Whole sign-off.** ``signoff run signoff/sardoal_ldpc.toml -j 10 --record`` on
f12b7cd (51 minutes):

.. code-block:: text

   PASS  slack        48 of 48 items passed, 131 s
   PASS  lvs          7 of 7 items passed, 713 s
   PASS  power        4 of 4 items passed, 810 s
   PASS  bench        14 of 14 items passed, 936 s
   PASS  gatesim      20 of 20 items passed, 1035 s
   PASS  ir           2 of 2 items passed, 1440 s
   PASS  mutants      2 of 2 items passed, 2227 s
   PASS  drc          3 of 3 items passed, 2919 s
           note: the deck ran on 361 of the die's 1804 windows; --seed draws others
   OPEN  levels       0 of 1 items passed, 0 s
           fail ldpc_channel: build/signoff/ldpc_channel/report.json says OPEN
   SIGNOFF OPEN sardoal_ldpc (not signed off): 28 passed; open: levels

==============================  ================  ================
figure                          run top 10        run top 11
==============================  ================  ================
setup WNS                       +42.2 ps          +42.2 ps
hold WNS                        +8.0 ps (shift)   +8.0 ps (shift)
IR drop VDD / VSS (limit 1.6%)  1.17% / 1.44%     1.17% / 1.44%
power at full load (SS)         200.6 mW          200.6 mW
gate-level runs                 0 of 20           20 of 20
checks passed                   27                28
==============================  ================  ================

The only open check is levels, which stays open while the partition's own run is
OPEN on its mutants. The DRC check judged a drawn sample of windows, as the command
does at this size; the other windows were not run. During this run the partition's
GDS and the merged top GDS were streamed again from the same DEFs by the hand-off
views' make target, which ended while the DRC was cutting its windows from the top
GDS. A second stream of the partition compared equal in geometry to the first
(KLayout's layout diff), and a DRC run of its own on the settled top GDS
(``signoff run signoff/sardoal_ldpc.toml --only drc -j 8``, 51 minutes) passed in
the same way: 3 of 3 items, with the same 299,033 markers in the stock rules and
the same sample of 361 windows.
