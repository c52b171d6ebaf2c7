=============
Release notes
=============

Version 1.3, not yet released
=============================

Release 1.3 is not released yet. It adds spare cells to the base layers of both
levels at both grades, so that a later fix can be made in metal and vias alone,
the metal-only ECO stage that makes such a fix, and one change of the RTL: the
MBIST controller sets refused, or done after the result bits, one ``axi_clk``
cycle before running falls, so that a capture of MBIST_STATUS on the TAP that
shows running at 0 also shows the outcome of the start (interface
specification, sections MBIST control and Test access port). The outlines, every
pin and the partitions' placement at the top are those of release 1.2, and so
are the constraints but for the written reasons of the top's TAP crossing
exceptions and of the status bits' crossing into ``tck``. The partitions are
those of the candidate 0358f19, byte for byte; both tops were laid out again for
the RTL change, and their ECO repairs the sense inputs' hold from the whole
design's flat reference. The sign-off below is a clean clone's of 4b7d533 (run
record "Sense input hold against the flat reference").

What changed
------------

- MBIST status order (070bbe2): a new controller state holds running for one
  ``axi_clk`` cycle after refused or done rises. Running stays 1 for 2,582
  ``clk`` cycles in a run and 10 in a refused start (2,580 and 8 before). The
  controller's assertion ``status_before_running_falls`` fails on the previous
  order in the top bench's mbist and tap tests (``make ci-mbist-order``, in CI).
- Top layout stages: after the clock tree, slew and load are repaired once with
  the case analysis of ``scan_mode`` and ``scan_en`` off, since the tree builder
  had stretched the clock muxes' select net beyond the slew limit where the
  timer saw a constant (f947e8a). A partition clock pin keeps a delay cell only
  where its sense inputs keep 40 ps of hold slack, and the faster grade's ECO
  ends with a shift pass at SS that keeps 20 ps of hold, which the flat timing
  of the whole design needed at 2,133 MT/s (71d26db); at 2,000 MT/s that
  change leaves the layout as it was.
- Top ECO: each func pass repairs the sense inputs' hold from the earlier of
  the top's reference register and an estimate of the whole design's flat
  reference, which the partition abstract's clock latency file gives, with
  18 ps (FF) and 26 ps (SS) in hand for what the partitions' timing views read
  better than flat timing (d64f16e); the 2,000 MT/s ECO now ends with a second
  func pass at SS, as the faster grade's does (7d6f577). The flat timing of the
  whole 2,000 MT/s design now meets hold at FF on every sense input (run record
  "Sense input hold against the flat reference").
- The read-only write ECO of release 1.4, made on the 1.3 candidate's tops, is
  outside the build and CI; it runs at f08452a.
- Spares (specification, section Spare cells): 28 clusters of 428 cells in each
  partition on a 4 x 7 grid, and 18 clusters of 276 cells in the top's spine,
  placed and fixed right after global placement. Their inputs are tied, gates
  and ties are kept from optimization, and each level and grade has a spare map
  in the hand-off views. ``make check-spares-final`` holds the mix, the count
  and the grid, and the scan, gating, floorplan and leakage checks tell a spare
  by its tie connection.
- The top lays its signal pins from ``flow/top/released_pins.def``, written from
  release 1.2, so that the new top netlist keeps every pin in place.
- ``make eco-trial`` proves the metal-only ECO stage on a copy of the
  partition: every other net is held as special wiring, only the changed nets
  are routed and spliced in, and sign-off's frozen check and goals hold the
  rest.
- The drop-in check compares both grades with the released interface of
  release 1.2, committed in ``flow/released/``, and runs in ``make signoff``
  with its failing case.
- ``make exception-report`` lists the endpoints of every timing exception of the
  top against release 1.2 (``runs/exception_endpoints*.rst``). The added
  endpoints are all scan inputs behind the TAP crossings, and the reasons of
  those four exceptions now say so; the tops rebuild byte for byte.
- ``make signoff`` takes ``SIGNOFF_FLAGS=--release``, so one clean-clone run
  gives the release bars and the project's own checks.

Sign-off
--------

In a clean clone of 4b7d533, ``make signoff-all SIGNOFF_FLAGS=--release`` (run
record "Sense input hold against the flat reference"), each level at the
release bars:

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - level
     - verdict at the release bars
     - figures
   * - ``ldpc_channel``
     - SIGNOFF PASS, 29 checks
     - setup +31.2 ps, hold +7.2 ps, IR 0.33%, 26.95 mW
   * - ``ldpc_channel_2133``
     - SIGNOFF PASS, 29 checks
     - setup +16.4 ps, hold +10.6 ps, IR 0.32%, 29.25 mW
   * - ``sardoal_ldpc``
     - SIGNOFF PASS, 30 checks
     - setup +13.3 ps, hold +10.8 ps, IR 1.27% VDD and 1.57% VSS, 219.2 mW
   * - ``sardoal_ldpc_2133``
     - SIGNOFF PASS, 30 checks
     - setup +34.1 ps, hold +5.6 ps, IR 1.38% VDD and 1.70% VSS, 237.8 mW

Every own check passed with its failing cases at both grades, flat timing of
the whole design among them. The partitions are those of the candidate 0358f19,
byte for byte.

Open
----

No row stands in the pending list. The limits of release 1.2 remain, and:

- The tops' DRC judged the 361 of 1,804 windows that the sign-off command drew
  on each present GDS. The seed draws counted in
  ``runs/top_drc_coverage_1_3.rst`` were on the candidate 0358f19's tops; the
  partitions' are in ``runs/drc_coverage_1_3.rst``.
- The ECO's margins at the sense inputs are set from the partitions' views'
  error measured on the layouts of both grades, not derived. The top's other
  core-clock inputs end at top registers and are repaired from the top's own
  reference alone: at 2,000 MT/s the flat timing reads ``rty_ready`` into
  ``u_retry_manager.valid_q`` with +2.2 ps of hold at FF. The clock tree stage's
  delay-cell margin and the faster grade's last hold pass are set from gaps
  measured on one layout.
- The ECO trial's ``nets_rerouted`` goal is typed into its configuration, not
  taken from the edit list. The top ECO trial and the read-only write ECO run
  at f08452a, on the candidate 0358f19's tops.

Version 1.2
===========

Release 1.2 is commit 3e6bef0. It adds a second speed grade for
2,133 MT/s channels, with the core clock at 1,066.7 MHz (937.5 ps), AXI4-Lite at
533.3 MHz and scan at 100 MHz, built from the same RTL and benches as the
2,000 MT/s grade. The 2,000 MT/s grade keeps its layouts, byte for byte, and its
sign-off.

The first candidate was 309d3da, whose clean clone gave SIGNOFF PASS at all four
levels but did not run its own checks to their end (both grades' top power
checks were killed). 3e6bef0 adds 8fabb70, which runs the power windows one at a
time in ``make signoff-all``, and records and documents; it changes no RTL,
bench, constraint, layout stage or sign-off configuration, and builds the same
layouts. Its clean clone ran ``make signoff-all`` to its end.

What changed
------------

- ``make GRADE=2133`` builds the grade in ``build/channel_2133`` and
  ``build/top_2133``, with its own constraints (``constraints/*_2133*.sdc``) and
  sign-off configurations (``signoff/ldpc_channel_2133.toml``,
  ``signoff/sardoal_ldpc_2133.toml``), whose limits are the specification's for
  the grade. ``make signoff-all`` builds and signs off both grades from one
  command.
- The grade's layouts keep the outlines of both levels and every signal pin of
  the 2,000 MT/s floorplans, so that the grade drops into the same chip
  floorplan. ``make GRADE=2133 check-dropin`` compares the abstracts and DEFs
  with the released ones and fails on a moved pin.
- Synthesis and repair at 937.5 ps closed the partition without an RTL change.
  At the top, port buffers stay in the region they are placed in, the shift ECO
  passes also time func at their corner, and a last func pass at SS keeps 20 ps
  of setup in hand.
- The project's own checks, the power report and the hand-off views follow
  ``GRADE``. The hand-off SDC is written and timed at FF as well as SS for both
  grades, and ``make leakage-by-vt`` reports leakage by threshold voltage.
- CI also runs the lock and design checks of the grade's configurations and the
  grade's partition through placement.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - level
     - run at the release bars (``--release``)
     - whole run in the clean clone of the release
   * - ``ldpc_channel``
     - SIGNOFF PASS, 29 checks (run r12, at 3e6bef0; run 12 of release 1.1 on the same layout)
     - SIGNOFF PASS, 29 checks
   * - ``sardoal_ldpc``
     - SIGNOFF PASS, 30 checks (run top r12, at 3e6bef0; run top 16 of release 1.1 on the same layout)
     - SIGNOFF PASS, 30 checks
   * - ``ldpc_channel_2133``
     - SIGNOFF PASS, 29 checks (run g02)
     - SIGNOFF PASS, 29 checks
   * - ``sardoal_ldpc_2133``
     - SIGNOFF PASS, 30 checks (run top g02)
     - SIGNOFF PASS, 30 checks

At 937.5 ps the partition has setup +13.5 ps and hold +8.2 ps, the top +26.8 ps
and +5.3 ps; the 2,000 MT/s figures are those of release 1.1. The clean clone of
3e6bef0 ran ``make signoff-all`` in 3 h 56 min (exit 0), with every own check of
both grades as in the README, and the hand-off SDC of the 2,000 MT/s grade now
also timed at FF. It is recorded in ``runs/release_1_2.rst``.

Open
----

No row stands in the pending list. The limits of release 1.1 remain, at both
grades, and:

- At 2,133 MT/s the top's DRC ran five draws of windows (the sign-off
  command's own and seeds 2 to 5), which together cover at least 930 of the
  1,804 windows; the rest were not run.
- The grade's top keeps 5.3 ps of hold at FF and its VSS drop is 1.68% against
  the top's share of 1.8%, so both have less room than at 2,000 MT/s.
- In release 1.2, ``make signoff-all`` runs both grades' mutant proofs in the one
  folder ``build/formal``, and nothing stops the two from running at once; in the
  release's clean clone they missed each other by 5 s. Commit ce06072, on main
  after the release, makes them take turns.

Version 1.1
===========

Release 1.1 is commit 8121c72. It keeps the RTL, the layouts
and the GDS of release 1.0, and closes four gaps that a read of 1.0 found.
Release 1.0 still builds from its own commit.

What changed
------------

- Scan capture is a timing mode of its own at both levels (``scan_mode`` 1,
  ``scan_en`` 0, every register on ``tck`` at 10 ns, 5% OCV). At the top it
  differs from func mode, because ``tck`` then drives the trees of ``clk`` and
  ``axi_clk`` without the divider. The 1.0 layouts meet it (hold +8.0 ps at FF
  at both levels), so no ECO was made. The flat timing check runs it too.
- The benches watch every macro's enable pins and each partition's root clock
  gate while the partition is idle, on the RTL and on every netlist that they
  run on. The partition's mutant 15 (a check-store read enable stuck at 1),
  which survived in 1.0, is caught, and so is the top's survivor that held
  partition 7's root gate open. ``make check-idle-bad`` shows both faults
  failing the bench.
- ``make views`` writes an SDC of each level and mode (func, shift, capture) in
  which every port budget is a plain command, so that a chip team's timer can
  read it without the sign-off installation, and ``make check-views-sdc`` shows
  that it times the layouts as the project's own constraints do. The top's
  Liberty is written in scan shift as well as func.
- Every layout stage of the top, and the partition's GDS, reruns by the content
  of its inputs, so a fresh checkout over an existing build reruns nothing.
- The top's drc check ran with two more seeds, and the DRC coverage record
  counts the windows of five draws.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - whole run in the rebuild of the release
     - run at the release bars (``--release``)
   * - ``ldpc_channel``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks (run 12)
   * - ``sardoal_ldpc``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks (run top 16)

The rebuild is recorded in ``runs/release_1_1.rst``.

Open
----

No row stands in the pending list. These limits remain:

- The top's DRC runs the deck on a drawn sample of 361 of its 1,804 windows.
  Five draws cover at least 949 windows; at least 751 were not run
  through the deck.
- The memories have a typical timing view only, derated by 10% at every corner,
  and placeholder power, replaced by the specified figures. Timing through a
  memory and the power and IR figures are estimates to that extent.
- The idle watch judges only the cycles in which the bench takes a partition to
  be idle from the traffic that it drives, and errs towards busy. A write enable
  of the mixture memory is accepted during any MIX write.
- The hand-off SDC counts each budget from the register picked at SS. Sign-off
  picks its pin at each corner, so at FF the two can differ by that pin's
  distance from the mean.

Version 1.0
===========

Release 1.0 of Sardoal-LDPC is commit 0bb2168. It holds the
RTL, the reference model and its vectors, the testbenches, the constraints of
both modes, the layout flow of the partition and the top, the sign-off
configuration and the project's own checks. ``make signoff`` rebuilds from it
the routed partition and top, their GDS and the hand-off views. Later commits
add only records and documents.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - where
   * - RTL of the partition ``ldpc_channel`` and the top ``sardoal_ldpc``
     - ``rtl/``, frozen at commit 6d92cfe; commit db51a32 changed only
       simulation assertions
   * - reference model, encoder, media channel and vector generator
     - ``model/``, with the vectors in ``tests/cases/``
   * - self-checking testbenches of both levels
     - ``tb/``
   * - constraints in the modes ``func`` and ``shift``
     - ``constraints/``
   * - synthesis, scan, floorplan, power grid, placement, clock tree, routing,
       ECO and GDS scripts
     - ``flow/``, with the tool command lines in ``tools/``
   * - sign-off configuration and the specification's limits
     - ``signoff/``
   * - power for the three workloads
     - power report
   * - MBIST on every macro, on the final netlists
     - run record of the MBIST netlist simulation (``runs/mbist_netlist.rst``)
   * - views for chip integration (GDS, LEF, Liberty at SS, TT and FF, netlist,
       SPEF, SDC)
     - ``make views``, described in the hand-off notes

Sign-off
--------

The sign-off command judges each level against the specification's limits.
Only its SIGNOFF PASS is sign-off.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - whole run in the rebuild of the release
     - run at the release bars (``--release``)
   * - ``ldpc_channel``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks (run 10)
   * - ``sardoal_ldpc``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks (run top 14)

The project's own checks (scan shift, four-state reset, MBIST, SLVT share, gated
flops, power ratios, flat timing, the mutant proofs and the floorplan checks) run
in ``make signoff`` after the sign-off command, each with the bad input that it
must fail on. The README's targets table gives every figure with its run.

How to rebuild
--------------

On a machine with the tools that ``tools/README.rst`` lists and the
specification's locked limits beside the checkout, a clean clone runs
``make signoff``. It synthesizes and lays out the partition and the top, runs
the sign-off command on each level, then the project's own checks and the mutant
proofs, and writes the views to ``build/views/``. Its last lines give each
level's verdict as the sign-off command printed it. The rebuild of the release
commit is recorded in ``runs/release_1_0.rst``.

Open
----

No row stands in the pending list. These limits of the release remain, and the
hand-off notes give each in full:

- The top's DRC runs the deck on a drawn sample of 361 of its 1,804 windows.
  Three draws cover at least 701 windows; at least 1,039 were not run through
  the deck (DRC coverage of the top, in the run records).
- The memories have a typical timing view only, derated by 10% at every corner,
  and placeholder power, replaced by the specified figures. Timing through a
  memory and the power and IR figures are estimates to that extent.
- Mutant 15 of the partition's draw survives without a proof. It could show
  only if MBIST ran during decoding, which the top refuses. Release 1.1 closes
  it: the testbenches watch the macros' enable pins and the root clock gates
  while a partition is idle, and every partition run catches it.
- The Liberty views model the functional mode only, and the SDC files need the
  sign-off installation's helper for the port budgets. Release 1.1 adds the
  top's Liberty in scan shift and SDC files that stand alone.
