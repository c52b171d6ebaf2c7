Grade 2133, run g02 and top g02: sign-off at 937.5 ps
=======================================================

The partition kept the layout of g01. The top's ECO now keeps 20 ps of setup in
hand: on the top of g01 the project's flat timing check, which reads the whole
design with the partitions' netlists and parasitics, failed func setup at SS by
-0.0 ps on ``host_ready`` into ``u_concentrator.count_chan_q[1]``. The flat read
counts the top's port budgets from the register nearest the mean clock arrival of
every register, the partitions' included, and that register
(``u_chan3/u_decoder.b_data[54]``, 651.8 ps) sits later than the top's own pick
(645 ps), while two hold buffers of the shift passes stay on that cone. With the
larger margin the last func pass at SS resized the cone, and the flow reads func
setup +20.3 ps at SS and hold +5.4 ps at FF on the final top (commit 0cbac94).

Sign-off
--------

Both levels at commit 309d3da, in the working build:

.. code-block:: text

   signoff run signoff/ldpc_channel_2133.toml --record
   SIGNOFF PASS ldpc_channel_2133: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/ldpc_channel_2133.toml --release -j 4 --out build/signoff/g_ch_release
   SIGNOFF PASS ldpc_channel_2133: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/sardoal_ldpc_2133.toml --only bench,size,placement,routing,power,slack,sdc,exceptions,constrained --record
   SIGNOFF PARTIAL sardoal_ldpc_2133 (not signed off): 9 passed; not applicable: record

   signoff run signoff/sardoal_ldpc_2133.toml --release -j 5 --out build/signoff/g_top_release
   PASS  ir           2 of 2 items passed, 4646 s
   PASS  mutants      2 of 2 items passed, 7236 s
   PASS  drc          3 of 3 items passed, 9295 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS sardoal_ldpc_2133: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's release run took 155 minutes on a machine shared with the clean clone
of the release (``runs/release_1_2.rst``) and a CI run. Its IR drop is 1.36% on
VDD and 1.68% on VSS against the top's share of 1.8%, the VSS figure inside
partition 3 (u_chan3, at 376.8, 317.5 um).

=====================================  ==============  ==============  ==============  ==============
figure                                 run 12 (1.1)    g02             top 16 (1.1)    top g02
=====================================  ==============  ==============  ==============  ==============
period                                 1.0 ns          0.9375 ns       1.0 ns          0.9375 ns
setup slack, SS                        +31.1 ps        +13.5 ps        +42.2 ps        +26.8 ps
hold slack, FF                         +8.0 ps         +8.2 ps         +8.0 ps         +5.3 ps
clock insertion                        264 ps          281 ps          859 ps          718 ps
power at full load                     26.95 mW        28.92 mW        219.2 mW        235.0 mW
memories in it                         16.96 mW        18.11 mW        215.6 mW        231.4 mW
IR drop                                0.29%           0.34%           1.57%           1.68% VSS
routed utilization                     55.5%           55.5%
synthesized cells                      26,977          27,189          12,978          12,860
mutants caught (control)               27/30 (17/20)   27/30 (17/20)   27/30 (17/20)   27/30 (17/20)
=====================================  ==============  ==============  ==============  ==============

The grade's partition power rises by the clock (the memories' specified power is
scaled with it). Its clock insertion grew by 17 ps, and its pins stand where the
2,000 MT/s grade has them, so the partitions' pins still lead their registers by
the partition's insertion and the port budgets split as before.

The project's own checks
------------------------

On the same layouts (``make GRADE=2133 ...`` in the working build):

=====================================  ===========================================================
check                                  result at 2,133 MT/s
=====================================  ===========================================================
floorplan, partition                   PASS: utilization 54.1% of 14,336 um2, 231 pins on their
                                       edges, 11 memories, 4 chains of 1,629 to 1,630 flops
floorplan, top                         PASS: every partition channel 11.83 um, keep-out 40 x 40 um
                                       at (276.43, 200.21) um with no cell and blockages on M1 to
                                       M6
drop-in (``check-dropin``)             PASS: abstract 95.31 x 156.06 um with 233 pins, partition
                                       DEF with 233 pins, top DEF with 974 pins and 8 partitions
                                       as released; ``check-dropin-bad`` fails on a moved pin
SLVT share                             4.4% partition, 5.3% of the top's own cells, 4.5% of all
gated flops                            99.6% partition, 98.3% of the top's own, 99.5% of all
leakage at SS                          1.626 mW over the die (2,000 MT/s: 1.375 mW), 57.7% of it
                                       in SLVT cells; ``make leakage-by-vt``
idle power, partition bench            6.8% of full load (limit 15%)
power ratios, top bench                idle 7.4% (6.409 of 86.834 mW), two channels 33.3%
                                       (28.874 mW), limits 15% and 40%; memories at 141.656 mW
scan shift, four-state reset, MBIST    all 7 steps as expected: 4 and 16 chains shift, no unknown
                                       control output after each reset, MBIST passes on 11 and
                                       88 macros from AXI and the TAP, and every planted fault
                                       fails, the idle watch's two included
flat timing, whole design              setup +15.4 ps (SS func), +435.0 ps (SS shift and capture);
                                       hold +22.3 ps (SS func and capture), +50.2 ps (SS shift),
                                       +5.7 ps (FF func and capture), +15.2 ps (FF shift); a
                                       tightened clock and a missing SPEF fail
hand-off SDC (``check-views-sdc``)     12 levels, modes and corners agree with the project's SDC
                                       at SS and FF; a raised budget and a missing report fail
=====================================  ===========================================================

Sign-off picks its reference register for each port budget at each corner, and
at the grade 7 of the 8 budgets pick a different register at FF than at SS (only
the top's ``tck`` budget in func keeps its register). The hand-off files of FF
(``*_FF.sdc``) carry the FF picks, and the check times each corner with its own
file. On the layouts of g01, timing FF with the SS file moved func setup by +1.8 ps at the partition
and +0.3 ps at the top.

Not run here: the drc check with other seeds at the grade's top, so the grade's
DRC covers the command's own draw of windows only.
Four more seeds ran later on the same GDS, at commit 3e6bef0, and found no
violation; the record "DRC coverage of the top", section Speed grade 2133, gives
them and their union.
