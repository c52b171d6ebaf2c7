Run top 14: top sign-off at the release bars
============================================

With the partition's run 10 at SIGNOFF PASS, the top's levels check had nothing
left open. ``signoff run signoff/sardoal_ldpc.toml --release -j 5`` on commit
0bb2168 (release 1.0), with the layout of run top 11, took 104 minutes on a
loaded machine, most of it in the drc check:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1334 s
   PASS  ir           2 of 2 items passed, 1973 s
   PASS  gatesim      20 of 20 items passed, 2069 s
   PASS  mutants      2 of 2 items passed, 5210 s
   PASS  drc          3 of 3 items passed, 6217 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS sardoal_ldpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

==============================  ==============  ==============
figure                          run top 13      run top 14
==============================  ==============  ==============
verdict                         OPEN (levels)   PASS (release bars)
setup slack (ps)                +42.2           +42.2
hold slack (ps)                 +8.0            +8.0
power, full load (mW)           219.2           219.2
IR drop, VDD / VSS              1.27% / 1.57%   1.27% / 1.57%
mutants caught                  26 of 30        26 of 30
==============================  ==============  ==============

The drc check drew the same 361 windows as run top 13, with no marker beyond the
stock rules.
