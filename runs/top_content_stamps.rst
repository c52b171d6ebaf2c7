Top stages rerun by content
===========================

The top's stages from the clock tree on depended on their inputs by file date.
A fresh checkout gives every script and SDC the checkout's date, so a plain
``make`` over the existing ``build/`` would have rerun the clock tree, both
routes, the four ECO passes, the ECO's final step and the GDS, which is more than
an hour of routing for an unchanged layout. Commit 17ca634 gives each of these
stages a content stamp, as the partition's stages and the top's earlier stages
already had: the stage reruns when the SHA-256 of one of its inputs changes. Each
ECO pass now reads only its own mode's SDC, so its stamp hashes that file alone.

The top's stamps (the four older ones too) run under ``make -n`` as well, so that
a dry run lists only the stages whose inputs changed. A dry run that meets a
change records it in the stamp as a real run would, and that stage then reruns at
the next ``make``.

First stamps
------------

The 1.0 build had no stamps for the new stages. ``make adopt-top-stamps`` wrote
each missing stamp from the inputs as they stand and gave it the date of its
stage's output (``touch -r``), so that every output stays up to date. It was run
once on ``/var/cache/sardoal/build`` and adopted nine stamps, from ``cts.stamp``
(dated like ``sardoal_ldpc_cts.def``) to ``gds.stamp`` (dated like
``sardoal_ldpc.gds``). That build was made from these inputs: the older stamps of
both levels (``floorplan``, ``place``, ``synth``, ``abstract`` and the partition's
six) hash to the inputs as they stand, every input of the new stamps was last
committed before its stage's output was written, and sign-off run top 14 read
this GDS together with this DEF.

Dry runs
--------

Both dry runs were made in a fresh ``git clone`` of ``/work/main`` at c6d6d7d,
which holds 17ca634.

(a) With ``build`` a link to ``/var/cache/sardoal/build``, ``make -n route-top
eco-top gds-top`` printed no stage of the top, only the hash checks of its 13
stamps. It did print the partition's chain (the tool command lines, which make
takes from ``tools/``, are shown by the variable's name):

.. code-block:: text

   tclsh flow/channel/macro_liberty.tcl .../fakeregfile_64x64.lib build/channel/lib/fakeregfile_64x64.lib
   (the same for fakeregfile_128x64 and fakeram7_256x32)
   (SYNTH_RUN) tools/synth.tcl build/channel ...
   (PNR_RUN) flow/channel/floorplan.tcl ...
   (scan, place, cts and route the same)
   /opt/eda/bin/python3 flow/channel/stream.py ... build/channel/final.def build/channel/final.gds ...

These lines come from the partition's rules in the Makefile, which this change
does not touch. The partition's stamps do not run under ``make -n``, so a dry run
takes each of them as changed. In a real run they compare content, and all six
hash to the inputs as they stand in the clone (``sha256sum -c`` on each). The
memories' Liberty copies and the partition's GDS depend on their scripts by date
and would be rewritten in a real run. The GDS carries dates in its headers, so a
new partition GDS would also rerun the top's GDS merge. The same dry run with the
partition's outputs held (``-o build/channel/final.def -o build/channel/final.v
-o build/channel/final.gds`` and ``-o`` on the three Liberty copies) printed
nothing but the 13 hash checks.

(b) One comment line of ``constraints/sardoal_ldpc_shift.sdc`` was changed in the
clone (``# Tester ports`` became ``# Tester ports, driven and sampled around
tck``). For this run the clone's ``build`` was a copy of the shared one whose
``top`` folder holds links to the real files, because the dry run writes the
changed stamps and must not write them into the shared build. With the
partition's outputs held as above, ``make -n route-top eco-top gds-top`` listed:

.. code-block:: text

   (PNR_RUN) flow/top/floorplan.tcl
   (PNR_RUN) flow/top/cts.tcl
   (PNR_RUN) flow/top/global_route.tcl
   (PNR_RUN) flow/top/route.tcl
   ECO_MODE=shift ECO_CORNER=SS ... (PNR_RUN) flow/top/eco.tcl
   ECO_MODE=shift ECO_CORNER=FF ... (PNR_RUN) flow/top/eco.tcl
   (PNR_RUN) flow/top/eco_final.tcl

The clock tree, both routes, the two shift ECO passes and the ECO's final step
read the shift SDC. The placement, the functional ECO passes and the GDS do not,
and were not listed. The floorplan stage reads only the functional SDC, but its
stamp has hashed both SDCs since release 1.0. Narrowing it would rerun the
floorplan, and with it the whole top, in every existing build, so it was left as
it is. No file under ``/var/cache/sardoal/build/top`` changed in either dry run.

Partition follow-up
-------------------

Commit 4124638: the Makefile's ``stamp`` macro runs under ``make -n`` as
the top's does, and the partition's GDS stream has a content stamp
(``build/channel/gds.stamp``, first written from the inputs as they stand and
dated like ``final.def``), so a fresh checkout no longer rewrites the partition's
GDS and with it the top's merge. On the shared build, ``make -n gds place eco-top
gds-top`` then printed only hash checks, and no tool command. The memories'
Liberty copies still follow their script by date. Their content does not change,
so the stamps behind them see no change either.

Open
----

No layout stage was run for real. The dry run after the partition follow-up was
made on the working tree, not in a fresh clone.
