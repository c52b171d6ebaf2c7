Run 06: rows between the stacked memories
=========================================

Sign-off reads the core back from the DEF's rows. In run 05 the vertical halo of
1.08 um on each memory left no row in the 2.07 um gaps between the stacked
memories, so the rows stopped at the columns and sign-off's core shrank to
11,427 um2 (utilization 69.5%), while the floorplan's core is 14,336 um2. With a
vertical halo of 0.54 um a few rows stay in each gap, the rows reach the core's
edges, and both readings agree.

=========================  ==================  ==================
sign-off figure            run 05              run 06
=========================  ==================  ==================
core area (um2)            11,427              14,336
utilization                69.5%               55.5%
setup slack (ps)           +27.1               +31.1
hold slack (ps)            +5.5                +8.0
standard-cell area (um2)   5,100               5,119
wire length (um)           242,447             235,778
power (mW)                 24.8                24.7
=========================  ==================  ==================

.. code-block:: text

   SIGNOFF OPEN ldpc_channel (not signed off): 27 passed; open: mutants; ...

The one open check is the bench's mutant score, listed in signoff/pending. The clock
tree has 24.8 ps of skew and 264 ps of mean latency, the static drop is 0.29%
against the partition's 0.8%, and the memories draw 16.9 mW of the 24.7 mW. The
figures replace run 05's in runs/signoff.csv. In the same state CI passed from a
clean clone in 43.5 minutes, on a machine that ran about 40 jobs at once; the
benches and mutants of both levels took most of it.
