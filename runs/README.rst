Runs
====

Partition
---------

Each row is one run of the partition flow at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV and 30 ps of setup uncertainty. Runs 01 to 03 stopped at placement,
so their slack, TNS and hold are the placement's own timing with ideal clocks
(hold is repaired only after the tree), and their overflow is the placer's density
overflow. Run 04 went on through the clock tree and routing: its slack is on
extracted wires, its hold at the fast corner, its overflow the global router's and
its DRC count the detailed router's. From run 05 on, slack and hold are sign-off's.
Area is the standard-cell area without the memories (2,785.6 um2 of macros in every
run).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - utilization
   * - `01 <01_first_placement.rst>`_
     - 6c1b17d
     - placement
     - +38.4
     - 0
     - +7.9
     - 0.099
     - n/a
     - 4,969
     - 53.5%
   * - `02 <02_placement_8e72d34.rst>`_
     - 8e72d34
     - placement
     - +26.1
     - 0
     - +7.5
     - 0.099
     - n/a
     - 5,000
     - 53.6%
   * - `03 <03_placement_5fc4b1e.rst>`_
     - 5fc4b1e
     - placement
     - +15.4
     - 0
     - +19.1
     - 0.099
     - n/a
     - 4,857
     - 53.7%
   * - `04 <04_mixture_memory_upright.rst>`_
     - 563d603
     - routing
     - +18.0
     - 0
     - +7.0 (FF)
     - none reported
     - 0
     - 5,100
     - 55.5%
   * - `05 <05_first_signoff.rst>`_
     - ab21715
     - GDS, sign-off
     - +27.1 (sign-off)
     - 0
     - +5.5 (sign-off)
     - none reported
     - 0
     - 5,100
     - 55.5%
   * - `06 <06_core_spans_columns.rst>`_
     - ab21715
     - GDS, sign-off
     - +31.1 (sign-off)
     - 0
     - +8.0 (sign-off)
     - none reported
     - 0
     - 5,119
     - 55.5%
   * - `07 <07_signoff_at_freeze.rst>`_
     - 6d92cfe
     - sign-off at RTL freeze
     - +31.1 (sign-off)
     - 0
     - +8.0 (sign-off)
     - none reported
     - 0
     - 5,119
     - 55.5%
   * - `08 <08_signoff_reset_gated_assertions.rst>`_
     - db51a32
     - sign-off after the assertion change (layout of run 06)
     - +31.1 (sign-off)
     - 0
     - +8.0 (sign-off)
     - none reported
     - 0
     - 5,119
     - 55.5%
   * - `09 <09_full_load_limits.rst>`_
     - db51a32
     - sign-off with power and IR drop over the full-load phase (layout of run 06)
     - +31.1 (sign-off)
     - 0
     - +8.0 (sign-off)
     - none reported
     - 0
     - 5,119
     - 55.5%
   * - `10 <10_release_partition.rst>`_
     - db51a32
     - sign-off at the release bars: SIGNOFF PASS (layout of run 06)
     - +31.1 (sign-off)
     - 0
     - +8.0 (sign-off)
     - none reported
     - 0
     - 5,119
     - 55.5%
   * - `11 <11_capture_timing.rst>`_
     - db51a32
     - timing of the 1.0 layout in the new capture mode (all checks of the timing group pass)
     - +31.1 (sign-off)
     - 0
     - +8.0 (sign-off)
     - none reported
     - 0
     - 5,119
     - 55.5%
   * - `12 <release_1_1.rst>`_
     - db51a32
     - sign-off at the release bars with the capture mode: SIGNOFF PASS (layout of run 06)
     - +31.1 (sign-off)
     - 0
     - +8.0 (sign-off)
     - none reported
     - 0
     - 5,119
     - 55.5%

Top
---

Rows of the top level have the partitions as placed blocks (from top 08 on, the
routed partition's abstract). From top 09 on, slack and hold are sign-off's on the
routed top, worst over modes and corners. Area is the top's own standard-cell area
(synthesis for top 01) and utilization is that of the spine's rows. The overflow of
top 03 is the share of gcells that the global route could not fit.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - utilization of the spine
   * - `top 01 <top_01_early_constraints.rst>`_
     - 9759e2c
     - top, early sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,325
     - n/a
   * - `top 02 <top_02_placement.rst>`_
     - 563d603
     - top, placement
     - +89.2
     - 0
     - +45.4
     - 0.089
     - n/a
     - 2,520
     - 8.7%
   * - `top 03 <top_03_route_estimate.rst>`_
     - d353fb3
     - top, global route
     - +82.7
     - 0
     - +14.0
     - 3% of gcells
     - n/a
     - 2,492
     - 8.5%
   * - `top 04 <top_04_scan.rst>`_
     - 563d603
     - top, placement with scan
     - +85.0
     - 0
     - +23.0
     - 0.096
     - n/a
     - 2,848
     - 9.8%
   * - `top 05 <top_05_unit_names.rst>`_
     - 006640b
     - top, global route
     - +48.0
     - 0
     - +13.9
     - none
     - n/a
     - 2,855
     - 9.8%
   * - `top 06 <top_06_routed_abstract.rst>`_
     - 006640b
     - top, placement on the routed partition
     - +109.2
     - 0
     - +14.2
     - 0.097
     - n/a
     - 2,848
     - 9.8%
   * - `top 07 <top_07_first_clock_tree.rst>`_
     - 006640b
     - top, clock tree
     - +2.6
     - 0
     - -59.4
     - n/a
     - n/a
     - n/a
     - n/a
   * - `top 08 <top_08_clock_tree.rst>`_
     - d4df18f
     - top, clock tree on the routed partition
     - +34.4
     - 0
     - +15.7 (+10.0 FF)
     - n/a
     - n/a
     - 3,189
     - n/a
   * - `top 09 <top_09_routed_top.rst>`_
     - d4df18f
     - top, routed, ECO, GDS (sign-off timing)
     - +23.7
     - 0
     - +7.9 (shift, FF)
     - none
     - 0
     - 3,483
     - n/a
   * - `top 10 <top_10_top_signoff.rst>`_
     - d4df18f
     - top, whole sign-off (all but gate-level runs pass)
     - +42.2
     - 0
     - +8.0 (shift, FF)
     - none
     - 0
     - 3,538
     - n/a
   * - `top 11 <top_11_gate_level_and_flat.rst>`_
     - f12b7cd
     - top, whole sign-off (open only on the partition's level)
     - +42.2
     - 0
     - +8.0 (shift, FF)
     - none
     - 0
     - 3,538
     - n/a
   * - `top 12 <09_full_load_limits.rst>`_
     - f12b7cd
     - top, power and IR drop over the full-load phase (layout of top 11)
     - n/a
     - n/a
     - n/a
     - none
     - n/a
     - 3,538
     - n/a
   * - top 13
     - d0d63af
     - top, whole sign-off with the new limits: OPEN on levels only (record in runs/signoff.csv, 5db200d)
     - +42.2
     - 0
     - +8.0 (shift, FF)
     - none
     - 0
     - 3,538
     - n/a
   * - `top 14 <top_14_release.rst>`_
     - 0bb2168
     - top, sign-off at the release bars: SIGNOFF PASS
     - +42.2
     - 0
     - +8.0 (shift, FF)
     - none
     - 0
     - 3,538
     - n/a
   * - `top 15 <11_capture_timing.rst>`_
     - 0bb2168
     - top, timing of the 1.0 layout in the new capture mode (all checks of the timing group pass)
     - +42.2
     - 0
     - +8.0 (FF)
     - none
     - 0
     - 3,538
     - n/a
   * - `top 16 <release_1_1.rst>`_
     - 0349352
     - top, sign-off at the release bars with the capture mode: SIGNOFF PASS
     - +42.2
     - 0
     - +8.0 (shift and capture, FF)
     - none
     - 0
     - 3,538
     - n/a

Speed grade 2133
----------------

Runs of the 2,133 MT/s grade (core clock 937.5 ps), from its own build folders
(``make GRADE=2133``). Slack and hold are sign-off's, worst over modes and
corners; area is the standard-cell area of the level's own cells.

.. list-table::
   :header-rows: 1

   * - run
     - commit of the layout
     - stage reached
     - WNS (ps)
     - hold (ps)
     - area (um2)
     - note
   * - `g01 <grade_2133_01_first_layouts.rst>`_
     - b9b9045
     - partition, sign-off timing
     - +13.5
     - +8.2 (FF)
     - 5,117
     - synthesis and repair at 937.5 ps; outline and pins of the 2,000 MT/s grade
   * - `top g01 <grade_2133_01_first_layouts.rst>`_
     - 6e185d7
     - top, sign-off timing
     - +14.0
     - +6.8 (FF)
     - not recorded
     - port buffers kept in their regions; shift ECO passes also time func
   * - `g02 <grade_2133_02_signoff.rst>`_
     - b9b9045
     - partition, sign-off at the release bars: SIGNOFF PASS
     - +13.5
     - +8.2 (FF)
     - 5,117
     - layout of g01
   * - `top g02 <grade_2133_02_signoff.rst>`_
     - 0cbac94
     - top, sign-off at the release bars: SIGNOFF PASS
     - +26.8
     - +5.3 (FF)
     - 3,534
     - ECO with 20 ps of setup in hand, for the flat timing

Release 1.2 at the release bars
-------------------------------

The 2,000 MT/s levels at the release bars again, from commit 3e6bef0 on the
layouts of release 1.1, which the clean clone of 3e6bef0 rebuilt byte for byte (`release 1.2 <release_1_2.rst>`_).

.. list-table::
   :header-rows: 1

   * - run
     - commit of the layout
     - stage reached
     - WNS (ps)
     - hold (ps)
     - note
   * - `r12 <release_1_2.rst>`_
     - db51a32 (layout of run 06, as run 12)
     - partition, sign-off at the release bars: SIGNOFF PASS
     - +31.1
     - +8.0 (FF)
     - 29 checks, 7,859 s at three cores under ``nice``
   * - `top r12 <release_1_2.rst>`_
     - 0349352 (as run top 16)
     - top, sign-off at the release bars: SIGNOFF PASS
     - +42.2
     - +8.0 (FF)
     - 30 checks, 13,545 s at three cores under ``nice``

Release 1.3, spare cells
------------------------

Both grades laid out again with spare clusters in the base layers (`run s01
<spares_01_layouts.rst>`_), each level signed off whole with ``--record``.
Slack and hold are sign-off's, worst over modes and corners.

.. list-table::
   :header-rows: 1

   * - run
     - commit of the layout
     - stage reached
     - WNS (ps)
     - hold (ps)
     - note
   * - `s01 <spares_01_layouts.rst>`_ partition
     - 0917111
     - sign-off with ``--record``: SIGNOFF PASS
     - +31.2
     - +7.2 (FF)
     - 28 clusters, 428 spare cells; IR 0.33%; 26.95 mW
   * - `s01 <spares_01_layouts.rst>`_ partition 2133
     - 0917111
     - sign-off with ``--record``: SIGNOFF PASS
     - +16.4
     - +10.6 (FF)
     - IR 0.32%; 29.25 mW
   * - `s01 <spares_01_layouts.rst>`_ top
     - 5ac5164
     - sign-off with ``--record``: SIGNOFF PASS
     - +28.4
     - +11.8 (FF)
     - 18 clusters, 276 spare cells; IR 1.27% VDD, 1.57% VSS; 219.1 mW
   * - `s01 <spares_01_layouts.rst>`_ top 2133
     - 5ac5164
     - sign-off with ``--record``: SIGNOFF PASS
     - +36.8
     - +6.5 (FF)
     - 18 clusters, 276 spare cells; IR 1.38% VDD, 1.70% VSS; 237.9 mW

Metal-only ECO
--------------

The `ECO trial <eco_trial.rst>`_ puts two spare inverters in series into one net
of a copy of the 1.3 partition with the metal-only ECO stage. Its sign-off run
passes the 15 checks that it runs (frozen with 0 changes and ``nets_rerouted`` 4,
worst setup +31.2 ps at SS and worst hold +7.2 ps at FF over all modes, drc with
two more seeds over the trial's windows), and the variants with a moved cell and
with one more rerouted net fail the frozen check and the goal.

DRC coverage
------------

`DRC coverage of the 1.3 tops <top_drc_coverage_1_3.rst>`_ counts the windows
that the tops' drc runs saw on the 1.3 GDS, and the windows not seen by region.
`DRC coverage of the top <top_drc_coverage.rst>`_ gives the windows that the
top's drc check ran on in five draws at each grade, and their union (at least
949 and 930 of the 1,804 windows), on the layouts of release 1.2; it no longer
counts for 1.3. `DRC coverage of release 1.3 <drc_coverage_1_3.rst>`_ gives the
partition's draws at both grades on the 1.3 GDS, and the windows not seen by
region.

Hand-off and build
------------------

`Hand-off SDC without the sign-off helper <views_sdc.rst>`_ gives the slack of
every level and mode at SS with the project's constraints and with the written
hand-off files, which agree. `Top stages rerun by content <top_content_stamps.rst>`_
shows the dry runs of the layout stages' content stamps over an existing build.

Own checks
----------

The gates that stop the flow on faulty constraints were seen to fail once on a
broken copy of the constraints (`checks <checks_seen_to_fail.rst>`_).

The `MBIST netlist simulation <mbist_netlist.rst>`_ runs March C- on the final
netlists of both levels, started from AXI and from the TAP, and fails a planted
stuck-at cell from both.

Sign-off record
---------------

`Sense input hold against the flat reference <sense_hold_flat_reference.rst>`_
holds the cause of the flat hold miss at FF on a sense input at 2,000 MT/s (the
flat timing's reference register against the top's, and the partitions' timing
views against flat timing, measured per sense pin at both grades), the ECO's
repair of the sense inputs from the flat reference, and the working build's
flat timing and slack after it.

`MBIST status order <mbist_status_order.rst>`_ holds the change of the MBIST
controller's status order, its test, the two clean clones of earlier commits of
this work that were stopped (the 2,133 MT/s top's slew on the clock muxes'
select, the record check, the flat host bus timing at 2,133 MT/s), the fixes in
the clock tree and ECO stages, and the working build's sign-off of all four
levels at the release bars with every own check.

`Release 1.3 candidate <release_1_3.rst>`_ holds ``make signoff-all
SIGNOFF_FLAGS=--release`` in a fresh clone of the candidate 0358f19: SIGNOFF PASS
at the release bars at all four levels and the same layouts as the working
build, but the gating check's failing case stopped on a spare clock gate, so
0358f19 is not release 1.3. `Exception endpoints <exception_endpoints.rst>`_ (and
`at 2,133 MT/s <exception_endpoints_2133.rst>`_) list every endpoint of the top's
timing exceptions in release 1.2 and 1.3, generated by ``make exception-report``.

`Release 1.2 <release_1_2.rst>`_ holds ``make signoff-all`` in fresh clones of
the release commit 3e6bef0 (to its end, 3 h 56 min) and of 309d3da (sign-off
runs only), runs r12 and top r12 at the release bars, and the CI runs.

`Release 1.1 <release_1_1.rst>`_ holds runs 12 and top 16 at the release bars
and ``make signoff`` in fresh clones of 0349352 and of the release commit
8121c72.

`Release 1.0 <release_1_0.rst>`_ is ``make signoff`` in a fresh clone of the
release commit 0bb2168: SIGNOFF PASS at both levels, the same layouts and
figures as the working build, every own check as expected, in 121 minutes.

`Rebuild from a clean checkout <rebuild_clean_checkout.rst>`_ is ``make signoff``
in a fresh clone of 73b5dbf. It rebuilt both layouts byte for byte and gave the
same verdicts (SIGNOFF OPEN at both levels), with the record check passing at both
levels and every own check passing.

``signoff.csv`` is the sign-off command's own record of the recorded runs
(``signoff run signoff/NAME.toml --record``); each later run is held to it.

Figures that rest on the memories' timing are estimates: the kit gives them a
typical view only, which the constraints derate by 10%.
