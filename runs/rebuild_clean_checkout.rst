Rebuild from a clean checkout
=============================

``make signoff`` ran in a fresh clone of commit 73b5dbf, with an empty ``build/``,
to show that one command rebuilds every result from the committed files. It
synthesized and laid out both levels to GDS, ran the sign-off command on each, the
project's own checks and the hand-off views.

The rebuilt layouts are byte for byte those of the working tree: the partition's
``final.def`` and the top's ``sardoal_ldpc_eco.def`` and ``sardoal_ldpc_eco.v``
have the same SHA-256, so the figures of runs 08 and top 11 stand for this commit.

.. code-block:: text

   SIGNOFF OPEN ldpc_channel (not signed off): 28 passed; open: mutants
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF OPEN sardoal_ldpc (not signed off): 29 passed; open: levels
   check_floorplan_top: all items passed
   SIGNOFF CHECKS PASS
   PASS flat hold FF func: worst slack 8.9 ps, total negative slack 0.0 ps
   PASS flat hold FF shift: worst slack 15.9 ps, total negative slack 0.0 ps
   SIGNOFF POWER CHECKS PASS
   make signoff: every step passed

The record check compares each run's main figures with ``runs/signoff.csv``. It
passed at both levels (23 and 25 figures within 2%), which is why each level here
counts one more passed check than in runs 08 and top 11, where the recorded runs
wrote the file instead. The own checks gave the figures of the README, except flat hold at SS in
the functional mode, which read +17.7 ps here against +17.4 ps in the working
tree. The whole rebuild took 1 hour 52 minutes on 15 cores, each stage at eight
threads.
