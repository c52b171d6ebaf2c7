MBIST status order: new layout of both tops
===========================================

The change
----------

The MBIST controller cleared running and set refused (a refused start) or done
(the end of a run) on the same ``clk`` edge. The TAP synchronizes each of the 12
status bits of MBIST_STATUS on its own, and the constraints bound each bit's
crossing to one ``clk`` period but not the spread between them. A ``tck`` edge
between the two arrivals, or two first stages resolving apart, could give one
capture with running 0, refused 0 and the previous run's done and pass: a start
that never ran read as a pass, and the end of a run read as running 0 with done 0.

At 070bbe2 the controller holds running for one ``axi_clk`` cycle in a new state
after the edge that sets refused or done; the result bits already lead done by
one ``axi_clk`` cycle. Running now stays 1 for 2,582 ``clk`` cycles in a run and
for 10 in a refused start (2,580 and 8 before), measured in the top bench's
mbist test on the RTL. No register was added: the state register keeps its 3
bits.

The test
--------

The assertion ``status_before_running_falls`` of the controller fails when
running falls with neither done nor refused set, or at an edge where done,
refused, pass or MBIST_FAIL moves. ``make ci-mbist-order`` (in CI from 3566f4d)
runs the top bench's mbist, tap and tap_parked tests on the RTL, which pass with
no firing of the assertion, and the mbist and tap tests on a copy of the RTL
patched back to the previous order (``tests/cases/mbist_order/previous_order.patch``),
where the bench's own checks pass and the assertion alone fails the runs: twice
in mbist (the refused AXI start and the end of the run) and once in tap (the
refused TAP start). CI passed on 07d08ad with this step.

The runs
--------

The change moves the top's synthesis, so both tops were laid out again from
synthesis. The partitions do not contain the controller and were rebuilt byte
for byte: in every run below their final DEF and netlist have the SHA-256 of the
working build, and their GDS the digest of the 1.3 candidate's
(``scripts/gds_digest.py``: ``f7fb12d5…`` at 2,000 MT/s, ``06719f14…`` at
2,133 MT/s).

1. **Clean clone of 3a3d608**, ``make signoff-all SIGNOFF_FLAGS=--release``,
   started 12:03 on 27 December 2026. Both partitions gave SIGNOFF PASS with 29
   checks. The sign-off of the 2,133 MT/s top failed its electrical check: 3
   pins over the 0.32 ns slew limit in every mode at SS, the A2 inputs of both
   clock muxes (0.337 ns and 0.334 ns) and their driver, an INVx1 that drives
   the muxes' select from ``scan_mode``. The tree builder had moved the core
   mux from beside the inverter to (190.5, 186.8) um. The flow's timer holds
   that net constant under the case analysis of ``scan_mode`` and saw 41.6 ps
   there; with the case analysis off it read 338.9 ps, as sign-off does. The run
   was stopped at 13:21.
2. **The clock tree stage** now repairs slew and load once with the case
   analysis of ``scan_mode`` and ``scan_en`` off (f947e8a): 5 buffers and 9
   resized cells at 2,133 MT/s, 7 and 6 at 2,000 MT/s. ``signoff run --only
   electrical,slack`` then passed at both grades in the working build.
3. **Clean clone of f947e8a**, ``make signoff-all SIGNOFF_FLAGS=--release``,
   started 13:21. Both partitions gave SIGNOFF PASS with 29 checks. Both tops
   gave SIGNOFF FAIL with 29 checks passed and only the record check failed,
   since the new layouts moved recorded figures by more than 2%: the cell area
   of the 2,000 MT/s top (3,470.6 um2 against 3,571.9 um2) and the excepted
   endpoints (128 against 132 at 2,000 MT/s, 132 against 128 at 2,133 MT/s).
   The own simulation checks (scan shift, reset, MBIST on the final netlist and
   their failing cases) passed at both grades. The 2,133 MT/s half was stopped
   at 15:00 and the 2,000 MT/s half at 15:16, in the power checks, once the
   layout of the faster grade had to change again (below).
4. **Flat timing at 2,133 MT/s.** In the working build, ``make GRADE=2133
   check-flat-timing`` on the layout of f947e8a failed func setup at SS by
   18.1 ps (TNS -1,729.7 ps) on 311 concentrator registers fed from
   ``host_ready``; on the layout of 3a3d608 it failed by 17.6 ps. The flat check
   counts ``host_ready``'s budget from the register nearest the mean clock
   arrival of all registers, a partition register at 718.8 ps at SS, while the
   top alone counts it from its own registers, at 678.6 ps. The clock tree stage
   had put one or two delay cells on every partition clock pin. At 2,000 MT/s
   the same check, on the layout that the present commit keeps, passed at SS
   (func setup +33.8 ps, capture hold +4.1 ps) and failed hold at FF by 3.5 ps
   in func and 3.3 ps in capture on one sense input, ``sns0_tag[1]`` into
   ``u_chan0/sns_tag_q[1]``. That miss is not mended (below).
5. **The fix** (71d26db): a delay cell stays on a partition clock pin only
   where the sense inputs keep 40 ps of hold slack, and the faster grade's ECO
   ends with a second shift pass at SS that keeps 20 ps of hold, since the
   layout without the delay cells missed the flat capture hold at SS by 1.7 ps
   on one scan stitch into ``u_axi_regs.aw_addr[7]``. A first try that timed
   ``host_ready`` 40 ps later in the ECO passes instead left the stage's own
   func setup at SS at +0.9 ps, or at +19.0 ps with shift hold at SS at -0.6 ps
   when only the func passes took the later delay, and ``host_ready``'s paths no
   better in the stage's timing; it was dropped without a flat run. At
   2,000 MT/s, where no partition pin had kept a delay cell, the clock tree
   stage and the ECO wrote the same files as at f947e8a, so that top is the
   layout of run 3.

The sign-off
------------

In the working build at eada81e, whose code is that of 71d26db (the later
commits change only the sign-off record and documents), the top
layouts are those of the working copies of item 5: the 2,000 MT/s top DEF has
SHA-256 ``778f187d…`` as in the clean clone of f947e8a, and the 2,133 MT/s top
DEF ``72378d68…``; their GDS digests are ``9495d2c5…`` and ``08cc05cd…``. The
partitions' DEFs are ``34a140cd…`` and ``d5f8b197…``.

The new layouts moved three recorded figures of each top by more than the
record check allows, so ``signoff run --only placement,size,exceptions
--record`` renewed them in ``runs/signoff.csv`` (eada81e): cell area 3,470.6 and
3,688.8 um2, excepted endpoints 128 and 132, synthesized cells 12,977 and 12,798.
A first attempt to record inside ``make signoff`` with ``--release --record``
was refused by the command (the release bars compare with the record), and a
first pair of top runs started before the partitions' own runs had ended failed
the levels check and, for want of the partitions' power, the record check; both
were run again. The four runs at the release bars then gave:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - level
     - verdict
     - figures
   * - ``ldpc_channel``
     - SIGNOFF PASS, 29 checks
     - setup +31.2 ps (SS), hold +7.2 ps (FF), IR 0.32% VDD and 0.33% VSS,
       26.95 mW, 26,977 cells, mutants 28 of 30 (17 of 20)
   * - ``ldpc_channel_2133``
     - SIGNOFF PASS, 29 checks
     - setup +16.4 ps, hold +10.6 ps, IR 0.32% and 0.31%, 29.25 mW, 27,189
       cells, mutants 28 of 30 (17 of 20)
   * - ``sardoal_ldpc``
     - SIGNOFF PASS, 30 checks
     - setup +25.4 ps (``host_ready`` into the concentrator), hold +10.8 ps,
       scan capture setup +332.5 ps, IR 1.27% VDD and 1.57% VSS, 219.1 mW,
       12,977 cells, mutants 27 of 30 (17 of 20), lines 99.2% and branches
       98.3%, DRC on 361 of 1,804 windows
   * - ``sardoal_ldpc_2133``
     - SIGNOFF PASS, 30 checks
     - setup +31.9 ps (the spine's notice register into the retry manager),
       hold +5.8 ps, scan capture setup +417.3 ps, IR 1.38% and 1.70%,
       237.8 mW, 12,798 cells, mutants 27 of 30 (17 of 20), lines 99.2% and
       branches 98.3%, DRC on 361 of 1,804 windows

``runs/mbist_status_order_signoff.txt`` holds the check lines and verdicts of
the four runs.

The own checks ran as ``make GRADE=2133 signoff`` (whose two sign-off steps were
the refused ones above) and as ``make signoff`` at 2,000 MT/s with the sign-off
steps left out of ``SIGNOFF_STEPS``. Every failing case failed as it must, and
every check passed but the flat timing at 2,000 MT/s:

* scan shift through all 16 chains of each top, with the lengths and
  inversions of the hand-off notes; the reset check; MBIST on the final
  netlists from AXI and from the TAP (88 macros, and the planted fault seen);
* SLVT share 9.5% of the 2,000 MT/s top's own cells and 5.3% of all, 6.7% and
  5.4% at 2,133 MT/s; gated flops 98.3% of the top's own and 99.5% of all at
  both grades; idle/full 7.1% and 7.8%, two channels 33.0% and 33.6%;
* flat timing at 2,133 MT/s: func setup at SS +33.5 ps, hold at SS +20.0 ps in
  func and capture, at FF +5.9 ps; at 2,000 MT/s setup +33.8 ps and hold
  +4.1 ps at SS, and hold at FF -3.5 ps in func and -3.3 ps in capture, which
  fails: the flat timer counts the sense input's minimum delay of 0 from a
  register in ``u_chan3`` clocked 61.5 ps before the capturing register in
  ``u_chan0``, where the clock tree stage had kept 10.5 ps of hold on the
  partition's sense inputs in its own timing, and sign-off of the top, which
  sees the partition through its timing view, passes hold at FF with +10.8 ps;
* leakage at SS of the whole die: 1.515 mW at 2,000 MT/s, and 1.888 mW at 2,133 MT/s;
* the hand-off SDC equal to the project's SDC in all 12 cases of each grade,
  the drop-in check against release 1.2 (233 partition pins, 974 top pins, 8
  partitions), the spare grid and rule checks, and the mutant proofs.

CI passed on fresh clones of 07d08ad and of 71d26db with an empty HOME and
CI=true (about 10 minutes for the second).

What did not run, and what is open
-----------------------------------

The flat hold miss at FF at 2,000 MT/s above stands as a failed own check; its
mend (more hold in hand at the partitions' sense inputs in the clock tree or ECO
stage of the 2,000 MT/s top) and the runs after it are still to do.
No clean clone of eada81e ran. The top DRC seeds of the 1.3 candidate's record
were not run on the new GDS, and ``make exception-report`` was not run again.
