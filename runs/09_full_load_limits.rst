Runs 09 and top 12: power and IR drop over the full-load phase
===================================================================

The specification's limits now judge power and static IR drop over the workload's
full-load phase only, between the bench figures ``full_start_ns`` and
``full_end_ns``. Until run 08 and run top 11 they were averaged over the whole
workload run, which also holds the set-up, the idle tail and, at the top, the
two-channel phase. The IR drop is now split 0.6% to the partition and 1.8% to the
top (2.4% together, as before), and the outlines have goals of 14,880 um2 and
173,400 um2. The layouts are those of run 08 and run top 11, unchanged.

Partition
---------

Whole sign-off, ``signoff run signoff/ldpc_channel.toml -j 8 --record`` on commit
bb95623 (21 minutes), and a first ``--only power,ir,goals`` run in
``build/signoff/ch_fullload`` (whose goals check could not run, since neither the
bench nor the placement check ran with it):

.. code-block:: text

   PASS  power        3 of 3 items passed, 1120 s
           note: activity is counted from 1549 to 12315 ns of the run's 14372.8
   PASS  ir           2 of 2 items passed, 1245 s
   OPEN  mutants      1 of 2 items passed, 1281 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN ldpc_channel (not signed off): 27 passed; open: mutants

Top
---

``signoff run signoff/sardoal_ldpc.toml --only bench,placement,power,ir,goals
--out build/signoff/top_fullload -j 8``, after the partition's run above, whose
full-load power each partition instance takes, on commit e9f193c (25 minutes):

.. code-block:: text

   PASS  power        4 of 4 items passed, 404 s
           note: activity is counted from 8303 to 13679 ns of the run's 21082.8
           note: each ldpc_channel counts with the 26.95 mW of its own run
   PASS  ir           2 of 2 items passed, 1092 s
           drop/VDD  1.2721 % (at most 1.8), 8.01 mV at u_chan0 (55.431, 317.877)
           drop/VSS  1.5662 % (at most 1.8), 9.87 mV at u_chan3 (376.839, 317.493)
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PARTIAL sardoal_ldpc (not signed off): 5 passed

==============================  ================  ================
figure                          whole run         full-load phase
==============================  ================  ================
partition power (mW)            24.71 (run 08)    26.95
partition macros (mW)           16.87             16.96
partition IR drop, VDD / VSS    0.29%             0.29% / 0.29%
top power (mW)                  200.6 (top 11)    219.2
top IR drop, VDD                1.17%             1.27%
top IR drop, VSS                1.44%             1.57%
die area, partition (um2)       14,874            14,874
die area, top (um2)             173,323           173,323
==============================  ================  ================

The top's worst drop lies in the northern partitions, furthest from the spine's
straps, as before. With the partition's own 0.29% the worst path from a bump to a
cell drops about 1.86%, within the 2.4% that 3% at 1.25 times full load allows.
The top's grid stays as it was.

Mutants with more time
----------------------

The five survivors of the partition's mutants check were run again with
``patience = 10`` in a copy of the configuration (``--only mutants --out
build/signoff/mut_p10``, 5 minutes). The verdicts did not change: 25 of 30, with the
same survivors. The command's proof for each survivor kept a fixed limit of 20 CPU
seconds (``prlimit --cpu=20`` in ``mutants/proofs/proof25.log.cmd``), and each
proof log was empty, cut off at that limit. The patience setting multiplies the
command's run time-outs, not this proof's limit, so it was not kept in
``signoff/ldpc_channel.toml``.
