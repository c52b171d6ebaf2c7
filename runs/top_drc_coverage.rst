DRC coverage of the top
=======================

The runs below judged the top's GDS of releases 1.0 to 1.2. Release 1.3 adds
spare cells, so every level's GDS changed and this coverage no longer counts.
``make drc-windows`` now holds each run to the GDS that it judged and fails on
these runs by name. The coverage of the 1.3 layouts is in DRC coverage of
release 1.3.

The top's GDS cuts into 1,804 windows of at most 10 um (44 columns by 41 lines).
The sign-off command's drc check runs the deck on a drawn fifth of them, 361
windows, and favours those with more signal wires. Two more drc runs with other
seeds drew other windows on the same GDS (``make drc-seeds-top``, commit 7bd7ccf,
the layout of run top 11):

.. code-block:: text

   signoff run signoff/sardoal_ldpc.toml --only drc --seed 2 --out build/signoff/top_drc_seed2 -j 4
   PASS  drc          3 of 3 items passed, 4971 s
           note: 296967 markers lie in 18 rules that stock blocks break too, and are not judged
   signoff run signoff/sardoal_ldpc.toml --only drc --seed 3 --out build/signoff/top_drc_seed3 -j 5
   PASS  drc          3 of 3 items passed, 3641 s
           note: 302406 markers lie in 18 rules that stock blocks break too, and are not judged

Neither found a violation outside the stock rules, as the default draw of run top
13 did not.

``make drc-windows`` (``scripts/drc_windows.py``) places each run's window files
on the grid. A window file holds every shape that touches the window and a margin
of about 2 um, so the window is the square whose widened outline best fits the
box around the file's small shapes. A file that fits no square or two alike, or a
square that another file of the same run already took, is left out.

==========================  ========  ======  ==========
run                         windows   placed  not placed
==========================  ========  ======  ==========
top 13, default draw        361       343     18
seed 2                      361       337     24
seed 3                      361       339     22
==========================  ========  ======  ==========

Together the placed windows cover 701 of the 1,804 windows (38.9%). The 64 files
that were not placed could add at most 64 more, so the deck has seen between 701
and 765 windows. The other windows, at least 1,039, were not run through the deck.

Two more seeds
--------------

For release 1.1 the drc check ran with seeds 4 and 5 on the same GDS (the top's
layout is that of 1.0), at commit 341b577 and later, on a machine shared with
other runs:

.. code-block:: text

   signoff run signoff/sardoal_ldpc.toml --only drc --seed 4 --out build/signoff/top_drc_seed4 -j 4
   PASS  drc          3 of 3 items passed, 5820 s
   signoff run signoff/sardoal_ldpc.toml --only drc --seed 5 --out build/signoff/top_drc_seed5 -j 3
   PASS  drc          3 of 3 items passed, 7923 s
           note: 301614 markers lie in 18 rules that stock blocks break too, and are not judged

Neither found a violation outside the stock rules. ``make drc-windows`` (commit
8121c72) then took the default draw from the whole sign-off run of the clean
rebuild of 0349352, whose GDS differs from the working build's only in its date
fields, and the four seeds:

==========================  ========  ======  ==========
run                         windows   placed  not placed
==========================  ========  ======  ==========
default draw                361       343     18
seed 2                      361       337     24
seed 3                      361       339     22
seed 4                      361       344     17
seed 5                      361       338     23
==========================  ========  ======  ==========

.. code-block:: text

   PASS drc windows: the runs together covered at least 949 of 1804 windows (52.6%); windows not placed are not counted

The 104 files that were not placed could add at most 104 more, so the deck has
seen between 949 and 1,053 of the 1,804 windows. The other windows, at least 751,
were not run through the deck.
``build/drc_windows/windows.txt`` lists each run's squares. A run folder whose first
window file is empty fails the script (``make drc-windows-bad``).

Speed grade 2133
----------------

The grade's top (layout of run top g02, commit 309d3da; the clean clone of the
release commit 3e6bef0 rebuilt it byte for byte) ran the drc check with seeds 2
to 5 on 26 December 2026 at commit 3e6bef0, with the commands of ``make GRADE=2133
drc-seeds-top`` run two at a time, four cores each, on a machine shared with
other runs:

.. code-block:: text

   signoff run signoff/sardoal_ldpc_2133.toml --only drc --seed 2 -j 4 --out build/signoff/top_2133_drc_seed2
   PASS  drc          3 of 3 items passed, 4380 s
           note: 292041 markers lie in 18 rules that stock blocks break too, and are not judged
   signoff run signoff/sardoal_ldpc_2133.toml --only drc --seed 3 -j 4 --out build/signoff/top_2133_drc_seed3
   PASS  drc          3 of 3 items passed, 4477 s
           note: 295675 markers lie in 18 rules that stock blocks break too, and are not judged
   signoff run signoff/sardoal_ldpc_2133.toml --only drc --seed 4 -j 4 --out build/signoff/top_2133_drc_seed4
   PASS  drc          3 of 3 items passed, 4436 s
           note: 289221 markers lie in 18 rules that stock blocks break too, and are not judged
   signoff run signoff/sardoal_ldpc_2133.toml --only drc --seed 5 -j 4 --out build/signoff/top_2133_drc_seed5
   PASS  drc          3 of 3 items passed, 4396 s
           note: 296380 markers lie in 18 rules that stock blocks break too, and are not judged

None found a violation outside the stock rules, nor did the default draw of the
run at the release bars (run top g02). ``make GRADE=2133 drc-windows`` with
``DRC_RUNS`` set to that run and the four seeds' folders:

==========================  ========  ======  ==========
run                         windows   placed  not placed
==========================  ========  ======  ==========
default draw (top g02)      361       343     18
seed 2                      361       337     24
seed 3                      361       340     21
seed 4                      361       345     16
seed 5                      361       339     22
==========================  ========  ======  ==========

.. code-block:: text

   PASS drc windows: the runs together covered at least 930 of 1804 windows (51.6%); windows not placed are not counted

The 101 files that were not placed could add at most 101 more, so the deck has
seen between 930 and 1,031 of the grade's 1,804 windows. The other windows, at
least 773, were not run through the deck. ``build/drc_windows_2133/windows.txt``
lists each run's squares.
