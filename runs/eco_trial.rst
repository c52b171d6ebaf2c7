Metal-only ECO trial
====================

The metal-only ECO stage was proved on a copy of the 1.3 candidate of the routed
partition (``build/channel/final.def``, SHA-256 ``34a140cd…``, with its 28 spare
clusters) by an edit that changes no function: spare inverters ``spare_c01_inv0``
and ``spare_c01_inv1`` put in series into net ``_12132_``, between ``_32084_/Y``
and ``_32085_/C``. The edit list is ``eco/trial/edits.txt``.

Choice of the net
-----------------

We listed the nets of fanout one whose driver and load lie within about 5 um of
a cluster's inverters, leaving out clock, tie and scan nets, with their worst
setup and hold slack in the flow's timing of the released database (a one-off
listing, not kept), and took one with hundreds of ps of setup slack and a hold
slack far above the partition's worst. ``_12132_`` is a data net 1 um from cluster
c01 that feeds ``u_scheduler.u_output.issued[1]`` through an OA211. The worst
paths through ``_32085_/C`` on extracted wires, before and after the ECO:

=========================  ==========  =========
path through _32085_/C     release     trial
=========================  ==========  =========
setup at SS                +669.6 ps   +639.0 ps
hold at SS                 +204.6 ps   +228.0 ps
setup at FF                +828.5 ps   +813.3 ps
hold at FF                 +88.6 ps    +100.2 ps
=========================  ==========  =========

The pair costs 31 ps of setup at SS and adds 12 ps of hold at FF.

The stage
---------

``make eco-trial`` copies the routed partition into ``build/eco_trial/released``
(by content, checked against the hashes it took) and runs four steps, 22 s in all:
the edits on the released database, the routing of the changed nets in a scratch
session from the DEF, the splice into the patched DEF, and the checks and views.

.. code-block:: text

   eco: connect spare_c01_inv0/A _12132_
   ...
   eco: 4 nets to route again
   eco: 34146 nets held as special wiring, 4 to route
   def_splice: 4 nets spliced into build/eco_trial/spliced.def

The four changed nets are ``_12132_``, ``eco_trial_0``, ``eco_trial_1`` and
``spare_c01_tie_lo``, which gives up the two inverter inputs. The router laid
12 um of wire and 68 vias for them, and cleared its one violation in the second
iteration. A comparison of the
trial's ``final.def`` with the release found every line outside the NETS section
equal (components, pins, special nets, vias) and only those four net entries
changed. The flow's own timing of the trial (``figures.rpt``) equals the
release's routing figures: setup +18.7 ps and hold +23.9 ps at SS, setup
+211.7 ps and hold +7.5 ps at FF.

Sign-off
--------

.. code-block:: text

   make eco-trial-signoff
   signoff run signoff/ldpc_channel_eco_trial.toml --only frozen,equiv,timing,drc,lvs,placement,bench,goals -j 4 --out build/signoff/eco_trial

The run gave SIGNOFF PARTIAL with all 15 checks that ran passing, in 17 min 15 s
(drc 991 s, the timing group 1,030 s, bench 365 s, lvs 188 s, equiv 151 s,
frozen 129 s). The placement and bench checks are in the list because the locked
goals on ``die_area_um2`` and ``bench_iteration_cycles`` need their figures.
Other runs shared the machine (load average 20 to 27), so these times are long.
The trial was built again after this run, since a comment in the stage changed.
Its DEF came out byte for byte the same, and the GDS was streamed again from it;
two streams of one DEF differ only in the time stamps of their records (456
bytes). The later drc runs below judged the new GDS.

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 151 s
   PASS  lvs          7 of 7 items passed, 188 s
   PASS  slack        63 of 63 items passed, 473 s
   PASS  drc          3 of 3 items passed, 991 s
           note: the deck ran on 36 of the die's 160 windows; --seed draws others
           note: 15272 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  goals        4 of 4 items passed, 0 s

The frozen check found 0 changes in base layers, placement, pins, pin order,
outline, clock tree and each of the layers V6 to M9. Its figures were
``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 4, which the goal holds at exactly 4. equiv proved 96 outputs,
6,520 registers and 1,487 macro inputs equal to the synthesized netlist. lvs found
0 shorts and 0 of 34,152 nets open.

Setup and hold at SS and FF in every mode are part of the sign-off command's
slack check, which times func, shift and capture at SS, TT and FF. We compared
its figures with a timing run of the same release DEF:

=======  ======  ===========  ===========  ==========  ==========
mode     corner  setup, rel.  setup, ECO   hold, rel.  hold, ECO
=======  ======  ===========  ===========  ==========  ==========
func     SS      +31.2 ps     +31.2 ps     +25.6 ps    +25.4 ps
func     FF      +218.4 ps    +217.6 ps    +7.2 ps     +7.2 ps
shift    SS      +991.6 ps    +991.6 ps    +25.6 ps    +25.4 ps
shift    FF      +994.7 ps    +994.7 ps    +7.2 ps     +7.2 ps
capture  SS      +991.6 ps    +991.6 ps    +25.6 ps    +25.4 ps
capture  FF      +994.7 ps    +994.7 ps    +7.2 ps     +7.2 ps
=======  ======  ===========  ===========  ==========  ==========

The held wiring is unchanged, so the small shifts (0.2 ps of hold at SS, 0.8 ps of
setup at FF) come from the coupling of the new wires to their neighbours.

Failing variants
----------------

``make eco-trial-moved-bad`` moves ``spare_c01_nand0`` one site east in a copy of
the trial (``tests/cases/eco_bad/moved_cell.tcl``) and runs the frozen check on
it, 1 min 48 s. It fails as it must:

.. code-block:: text

   fail base_layers: 2 changes: spare_c01_nand0 (NAND2x1_ASAP7_75t_R gone from 36.936 12.15 MX), spare_c01_nand0 (NAND2x1_ASAP7_75t_R new at 36.99 12.15 MX)
   fail placement: 1 changes: spare_c01_nand0 (was 36.936 12.15 MX, is 36.99 12.15 MX)

``make eco-trial-extra-net-bad`` builds the ECO from the trial's edits and one
more line, ``reroute _12131_`` (``tests/cases/eco_bad/extra_net.txt``), and runs
frozen and goals, 2 min 17 s. Frozen passes, since the extra net's new wiring
stays on M2 to M6, and the goal fails:

.. code-block:: text

   fail nets_rerouted/max: 5 (at most 4)

Both targets pass only when ``report.json`` shows that failure, read by
``scripts/signoff_failed.py``.

What was not checked
--------------------

- The drc check draws 36 of the partition's 160 windows, and the trial run's
  draw missed both windows that the trial's wires cross (columns 3 and 4 of row
  1, near x = 40 um and y = 12 um). ``make eco-trial-drc-seeds`` runs the drc
  check with seeds 2 and 4, which draw windows 3,1 and 4,1, and counts their
  union against the trial's GDS and DEF. Both passed (659 s and 682 s), and
  together saw 63 of the 160 windows. Seeds 3 and 5 passed as well (673 s and
  672 s), seed 5 with window 3,1 again, and the four seeds together saw 90
  windows. No run drew a window in the memory columns.
- The flat timing of the top with the trial partition was not run. The trial
  is a partition's copy, and the top still reads the released partition.
- The stitch, tie and disconnect edits were applied and routed once on a scratch
  copy (cluster c05's flop stitched behind ``u_decoder.m_shift[3]``), where the
  patched nets came out as intended, but that copy was not signed off.
- The ECO's ``final.odb`` is read back from the spliced DEF, so it holds the
  DEF's content and not the released database's other records (such as global
  routing guides); the dont_touch of the spare gates and tie nets is set again
  by the stage. Sign-off reads the DEF.
