============
Power report
============

Sardoal-LDPC is measured on its final routed layouts, the partition
(``ldpc_channel``) and the top (``sardoal_ldpc`` after its ECO stage, with the
partition's layout in all eight placements). Power is read at the slow corner
(SS, 0.63 V, 100 C, as the kit's SS Liberty states in its nominal conditions),
with every threshold-voltage flavour, the functional constraints, propagated
clocks and parasitics extracted from the routed DEF of each level. The figures
below are for the three phases of the top testbench's sustained workload (full
load, idle, two channels decoding) and for the two phases of the partition
testbench's workload.

How the figures are made
========================

Each testbench runs its workload (``+test=workload``) once in full, and its
FIGURE lines give the start and end of every phase. The simulator then runs the
same workload on the final netlists once more for each phase, ends it at the
phase's end and writes the activity of every net from the phase's start as
SAIF. The runs are four-state, with the kit's cell models and their timing off,
and the behavioural memory models.

=========  ==========================================  =================================
bench      netlists simulated                          activity
=========  ==========================================  =================================
top        the top's ECO netlist with the partition's  one SAIF a phase, under the
           final netlist in each of ``u_chan0`` to     top testbench's ``dut``
           ``u_chan7``
partition  the partition's final netlist               one SAIF a phase, under the
                                                       partition testbench's ``dut``
=========  ==========================================  =================================

Static timing then reads the same netlists with their SPEF, sets each SAIF
entry on every pin of its net (the runs annotate 100% of the cells' pins) and
reports power by group. Internal, switching and leakage power are summed over
the standard cells, and the clock group (buffers and gates of the clock tree) is
given beside them as part of that sum. At the top the cells inside the eight
partition instances are also summed, which gives the partitions' share of the
whole die.

The memories' Liberty views carry placeholder power, so they are read through
copies without it and count at the requirements' figures (1.5 mW per 64 x 64,
1.8 mW per 128 x 64, 1.0 mW per 256 x 32). That is 16.6 mW per partition and
132.8 mW for the die, in every phase. The memory figures are therefore
estimates, and they do not follow the phase's memory activity.

Figures
=======

The tables are written by ``make power-report`` from the power files of
``make check-power`` and the sign-off reports, and the file names the commit at
which it was written. The power files come from ``make check-power`` at commit
75dd8ed. The rows marked sign-off are the sign-off command's power check over
the full-load window. Every other figure comes from the project's script. All
figures are in mW. The generator stops without writing on an input that is
missing or does not parse, or on a sign-off report of another layout, and
``make power-report-bad`` shows it failing on a truncated power file and on a
missing sign-off report.

.. include:: power_figures.inc

Ratios
======

The requirements set the idle and two-channel limits on standard-cell power,
and the specification (section Power) measures both on the sustained workload
of the top testbench. The ratio is therefore taken over the whole die's
standard cells (the top's own and the eight partitions') in the phase against
the same in the full-load phase. The memories are left out, as they count at a
fixed figure in every phase. The partition testbench's idle ratio is given for
the partition alone and is not a target.

Sign-off's power check against the project's
============================================

The sign-off command's power check judges power and IR drop over the
testbench's full-load phase, from ``full_start_ns`` to ``full_end_ns``. It runs
its own simulation of the testbench on the routed design, two-state and without
cell delays, counts the activity in that window and adds the specified memory
power. At the top each partition is a macro that counts with the total of the
partition's own full-load run. The reports used here are the power runs of runs
09 and top 12 and the whole sign-off of run top 13, which read the same
figures. They read the same DEF files as the project's figures, which the
generator checks by their hashes.

For the partition the two totals differ by 0.64 mW (2.4%), and the clock trees
agree to 0.01 mW. The gap has two parts:

* The sign-off check puts 0.36 mW of switching on the memories' read-data nets
  under the macros, beside the specified 16.6 mW. The project's script counts no
  power on those nets.
* The standard cells read 0.27 mW (2.8%) more in sign-off, nearly all of it
  internal power (0.25 mW) and in the sequential group (0.23 mW). The activity
  comes from a different simulation of the same netlist (two-state against the
  project's four-state run). The cause within the flip-flops was not traced
  further.

The sign-off simulation's FIGURE lines put the windows up to two nanoseconds
apart from the project's, which is negligible over 5.4 and 10.8 us.

For the top the totals differ by 5.95 mW (2.8%). The top's own cells agree to
0.06 mW. The rest is in the partitions, which sign-off counts at 26.95 mW each
from the partition testbench, against 26.21 mW (9.61 mW of cells and 16.6 mW of
memories) as the top testbench drives them in the project's flat run. Of the
0.74 mW a partition, 0.36 mW are the read-data nets and 0.27 mW the activity
difference above, and 0.10 mW is the partition testbench's full load running
slightly above the top's (9.71 against 9.61 mW of cells).

Speed grade 2133
================

The 2,133 MT/s grade is measured the same way on its own layouts, with each
testbench's clock at 0.9375 ns (``+period_ns=0.9375``; the benches step in 1 ps,
so the clock runs at 938 ps and dynamic power reads about 0.05% low) and the
memories at their specified power scaled with the clock (1.6, 1.92 and
1.067 mW, 17.707 mW a partition). ``make GRADE=2133 power-report`` writes the
tables below, and the file names its inputs and commit.

.. include:: power_figures_2133.inc

Leakage by threshold voltage
----------------------------

Leakage of the standard cells at SS, from ``make leakage-by-vt`` and
``make GRADE=2133 leakage-by-vt`` on the final netlists at commit 309d3da (a
partition's cells count once per placement). Hold and repair buffers count with
their flavour.

=======================  ============  ============  ============  ============
cells                    2,000 MT/s    share         2,133 MT/s    share
=======================  ============  ============  ============  ============
RVT, whole die           0.458 mW      33.3%         0.453 mW      27.8%
LVT, whole die           0.229 mW      16.7%         0.235 mW      14.4%
SLVT, whole die          0.688 mW      50.0%         0.938 mW      57.7%
all, whole die           1.375 mW                    1.626 mW
one partition            0.147 mW                    0.179 mW
top's own cells          0.200 mW                    0.195 mW
=======================  ============  ============  ============  ============

The grade adds 0.25 mW of SS leakage over the die, 0.032 mW a partition,
against the budget of about 8.5 mW over the die and 1 mW a partition that the
specification (section Speed grades) derives from the idle limit. SLVT cells are
4.6% of the whole die's cells at 2,000 MT/s and 4.5% at 2,133 MT/s, but the
grade's SLVT cells are larger on average, so their leakage rose by a third.

What was not run
================

Power was read at SS only. Activity comes from runs without cell delays, so
glitch power is left out at both levels. The memory power is the specified
figure, not a model of the macros, and does not change between phases. The
project's script gives the top's own cells only as a total, without the split
into internal, switching and leakage power.
