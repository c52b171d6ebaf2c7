DRC coverage of the top
=======================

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
``build/drc_windows/windows.txt`` lists each run's squares. A run folder whose first
window file is empty fails the script (``make drc-windows-bad``).
