DRC coverage of release 1.3
===========================

Release 1.3 adds spare cells to both levels, so the GDS of every level changed.
The coverage recorded for release 1.2 (DRC coverage of the top) judged the old
GDS and no longer counts. ``make drc-windows`` now holds every run to the GDS
and DEF that it judged, and it fails on those runs by name. This record covers
the partition at both grades, whose layouts are final for 1.3. The tops'
layouts may still change, so no seed was run on them.

The partition's die, 95.31 x 156.06 um, cuts into 160 windows of 9.53 x 9.75 um,
10 columns by 16 lines. The sign-off command's drc check runs the deck on 36 of
them. The draw is weighted by the signal wires in each window, so windows with
few wires are rarely drawn. We name a window by its column and line, counted
from 0 at the south-west corner. Window ``c,l`` starts at x = 9.531 c um and
y = 9.754 l um.

Layouts
-------

Every run below judged these files, as its ``report.json`` lists them. They were
unchanged from the first run to the last.

==========  ==========================  ==========================
grade       ``final.gds`` SHA-256       ``final.def`` SHA-256
==========  ==========================  ==========================
2,000 MT/s  ``29522d8b7b4e…``           ``34a140cd3be6…``
2,133 MT/s  ``fde523f2000c…``           ``d5f8b197e0c5…``
==========  ==========================  ==========================

Runs
----

We ran seeds 2 to 16 at each grade on 26 December 2026 from 16:15 to 20:34,
one run per grade at a time, two cores each under ``nice -n 19``, on a machine
shared with sign-off runs. These are the commands of ``make drc-seeds-channel``
(commit 9b122c6):

.. code-block:: text

   signoff run signoff/ldpc_channel.toml --only drc --seed N -j 2 --out build/signoff/channel_drc_seedN
   signoff run signoff/ldpc_channel_2133.toml --only drc --seed N -j 2 --out build/signoff/channel_2133_drc_seedN

The runs were made in ``build/signoff`` and later moved to ``build/drc_runs``,
where ``make drc-seeds-channel`` now puts them, because the top's levels check
judged one of them as the partition's run (run record "Release 1.3, run s01").

The default draw is that of the partitions' sign-off runs with ``--record``
(SIGNOFF PASS, 28 checks each), copied to ``build/drc_windows_channel*/default_draw``.
Every run passed, with no marker outside the stock rules:

=======  ==============================  ==============================
seed     2,000 MT/s                      2,133 MT/s
=======  ==============================  ==============================
default  PASS, 15,272 stock markers      PASS, 14,747 stock markers
2        PASS, 1,231 s, 14,427           PASS, 1,301 s, 14,653
3        PASS, 1,218 s, 15,311           PASS, 1,226 s, 15,253
4        PASS, 1,168 s, 15,866           PASS, 1,172 s, 16,355
5        PASS, 1,084 s, 16,593           PASS, 1,056 s, 15,950
6        PASS, 1,027 s, 15,777           PASS, 1,026 s, 15,823
7        PASS, 983 s, 15,495             PASS, 971 s, 15,470
8        PASS, 959 s, 14,986             PASS, 963 s, 14,890
9        PASS, 954 s, 15,232             PASS, 960 s, 15,245
10       PASS, 1,006 s, 16,972           PASS, 995 s, 16,999
11       PASS, 992 s, 15,882             PASS, 1,004 s, 15,831
12       PASS, 978 s, 14,907             PASS, 963 s, 14,286
13       PASS, 982 s, 15,424             PASS, 998 s, 14,889
14       PASS, 1,007 s, 15,612           PASS, 1,027 s, 15,838
15       PASS, 920 s, 14,884             PASS, 913 s, 14,671
16       PASS, 933 s, 15,100             PASS, 914 s, 14,747
=======  ==============================  ==============================

The second figure is the count of markers in the 11 to 13 stock rules, which
the check does not judge.

Union by region
---------------

``make drc-windows-channel DRC_CHANNEL_SIGNOFF=build/drc_windows_channel/default_draw
DRC_CHANNEL_SEEDS="2 3 ... 16"`` and the same with ``GRADE=2133`` placed all
576 window files of each grade on the grid. The regions come from the DEF: the
memory columns are the boxes of the stacked macros on either side, the logic is
the rows between them without the macros, the north memory is the lone macro,
and the edges are the strips between the die and the rows and macros. A window
counts in every region that it overlaps by 1 um or more each way, so the rows
add up to more than the die.

=====================  =======  ==========  ==========
region                 windows  2,000 seen  2,133 seen
=====================  =======  ==========  ==========
memory columns         32       12          12
logic between them     128      111         112
north memory           10       5           7
edges                  48       18          18
die                    160      123         124
=====================  =======  ==========  ==========

.. code-block:: text

   PASS drc windows: the runs together covered at least 123 of 160 windows (76.9%); windows not placed are not counted
   PASS drc windows: the runs together covered at least 124 of 160 windows (77.5%); windows not placed are not counted

Windows not run
---------------

At 2,000 MT/s, 37 windows were never run through the deck, and 36 at
2,133 MT/s:

================  ==========================================================
region            windows not seen (2,000 MT/s)
================  ==========================================================
memory columns    0,0 0,1 0,2 0,3 0,8 0,9 0,11, and 9,1 9,2 9,4 to 9,14
logic             4,0 4,14 4,15 5,0 5,13 5,14 5,15 6,0 6,15 7,0 7,14 7,15
                  8,0 8,1 8,12 8,14 8,15
north memory      4,14 4,15 5,13 5,14 5,15
edges             the memory columns' windows above, and 4,0 to 8,0 and
                  4,15 to 8,15
================  ==========================================================

At 2,133 MT/s the list is the same but for 3,9 (not seen), 4,14 and 5,13 (seen).
The east memory column was drawn only at 9,0, 9,3 and 9,15, and the south and
north ends of the logic beside the north memory were rarely drawn. These windows
hold few signal wires, so the weighted draw seldom picks them: seeds 11 to 16
added 12 and 11 windows, and seed 16 added two at each grade. More seeds would
add a window or two each.

The tops were not run. Their default draws come from the sign-off runs of
1.3 once their layouts are final, and none of their 1,804 windows is counted
here. ``build/drc_windows_channel*/windows.txt`` lists every run's squares and
the map of the windows.
