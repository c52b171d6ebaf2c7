Release 1.2: both grades from a clean clone, and the grade at the release bars
=================================================================================

Release 1.2 is commit 309d3da, tagged ``v1.2``. It adds the 2,133 MT/s grade
(core clock 937.5 ps) beside the 2,000 MT/s grade, from the same RTL and benches.

make signoff-all from a clean clone
-----------------------------------

A fresh clone of 309d3da with no ``build/`` ran ``make signoff-all`` from 07:15
on a machine shared with the grade's release runs, its power checks and a CI run
(below). The command first builds the 2,000 MT/s floorplans, which the faster
grade keeps, and then runs ``make signoff`` of both grades side by side, each
sign-off run capped at seven cores.

Both grades' partitions and tops gave SIGNOFF PASS in the clean clone:

.. code-block:: text

   build/channel/signoff_run.log:      SIGNOFF PASS ldpc_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   build/channel_2133/signoff_run.log: SIGNOFF PASS ldpc_channel_2133: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   build/top/signoff_run.log:          SIGNOFF PASS sardoal_ldpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   build/top_2133/signoff_run.log:     SIGNOFF PASS sardoal_ldpc_2133: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their figures equal the README's: +31.1 and +42.2 ps of setup and +8.0 ps of
hold at 2,000 MT/s, +13.5 and +26.8 ps and +8.2 and +5.3 ps at 2,133 MT/s, with
the same power (26.95, 219.17, 28.92 and 235.0 mW). The synthesized netlists and
the routed DEF and netlist of all four levels have the same SHA-256 as the
working build, and those of the 2,000 MT/s grade the same as release 1.1's. The
GDS files differ only by the dates that the stream writes into them.

The four sign-off runs had ended by 10:10. The project's own checks then ran: at
10:11 the 2,000 MT/s grade had passed its seven simulation steps (scan, reset,
MBIST from AXI and the TAP, the idle watch's planted faults, each as expected),
the SLVT and gating checks and their failing cases, and the partition's idle
ratio (6.0%), and was in its top power windows; the 2,133 MT/s grade was in its
power checks. The rest of ``make signoff-all`` (power and flat timing checks,
mutant proofs, hand-off views, leakage, drop-in check) had not finished when this
record was written, so its outcome and the command's total time are not recorded
here. The same checks passed at the grade in the working build on the same
layouts (run record "Grade 2133, run g02 and top g02").

The release bars at the grade
-----------------------------

``signoff run --release`` on the grade's final configurations in the working
build, whose layouts are those of the clean clone:

.. code-block:: text

   signoff run signoff/ldpc_channel_2133.toml --release -j 4 --out build/signoff/g_ch_release
   PASS  gatesim      18 of 18 items passed, 2639 s
   PASS  mutants      2 of 2 items passed, 2955 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ldpc_channel_2133: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/sardoal_ldpc_2133.toml --release -j 5 --out build/signoff/g_top_release
   PASS  mutants      2 of 2 items passed, 7236 s
   PASS  drc          3 of 3 items passed, 9295 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS sardoal_ldpc_2133: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs read the layouts at 309d3da; the synthesized netlists and the routed
DEF and netlist of both levels have the same SHA-256 as the clean clone's.

The 2,000 MT/s grade's release runs were not repeated. Its layouts, constraints,
configurations, RTL and benches are those of runs 12 and top 16 (release 1.1),
byte for byte, and its whole runs in the clean clone above gave the same figures.

CI
--

``.ci/run`` with an empty HOME and ``CI=true``, in a fresh clone of 309d3da,
ended with ``CI PASS`` (exit 0). It ran from 07:33 to 09:25 under ``nice`` beside
the runs above, so its 111 minutes say little about its time alone, which was
17 minutes at 5d01a5c; the grade adds the lock and design checks of its two
configurations (54 s in the working build) and its partition through placement
with sign-off's early run (about 30 s and 107 s there). CI leaves out the grade's bench, coverage and mutants,
which are the 2,000 MT/s grade's RTL and benches and run there.
