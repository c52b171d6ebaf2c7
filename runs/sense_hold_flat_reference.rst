Sense input hold against the flat reference
===========================================

The miss
--------

The whole design's flat timing (``make check-flat-timing``) of the 2,000 MT/s
layouts of eada81e (run record "MBIST status order: new layout of both tops")
failed hold at FF: -3.5 ps in func and -3.3 ps in capture, from the sense port
``sns0_tag[1]`` into ``u_chan0/sns_tag_q[1]``. Sign-off of the same top passed
hold at FF with +10.8 ps. Every constraint, budget and exception was as
specified; the two timings count the sense inputs' minimum input delay of 0 from
different registers.

The cause
---------

The port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``). The top's own timing, and sign-off of the top, see the
partitions through their timing views, so the mean is that of the top's 4,646
registers. The flat timing takes the mean of all 56,886 registers, 52,240 of
them inside the partitions. On the eada81e layouts (sign-off's parasitics, mode
func), read with ``scripts/sense_hold_top.tcl`` and the flat timer:

==============================  ==========  ==========
2,000 MT/s                      SS          FF
==============================  ==========  ==========
top's reference register        660.2 ps    362.8 ps
flat mean (flat timer)          --          352.9 ps
flat mean, estimated            643.8 ps    354.8 ps
==============================  ==========  ==========

The estimate counts each partition's 6,530 registers at the arrival at its
clock pin plus the mean latency behind the pin that the partition's own routed
layout gives (127.41 ps at FF, 233.37 ps at SS at 2,000 MT/s; 148.49 ps and
269.63 ps at 2,133 MT/s). It came within 2 ps of the flat timer's mean. At
2,000 MT/s the flat reference is the earlier at both corners, which takes that
much from every sense input's hold.

A second, smaller part: the partitions' timing views read the hold at a sense
pin better than the flat timing of the same layout does. Per pin, the flat
slack less the top's slack and the shift of the reference, over all 520 sense
pins (``scripts/sense_hold_flat.tcl`` against ``scripts/sense_hold_top.tcl``):

============  ============================  ============================
layouts       FF: worst, mean               SS: worst, mean
============  ============================  ============================
eada81e 2000  -10.1 ps, -2.2 ps             -17.5 ps, -4.7 ps
eada81e 2133  -12.8 ps, -3.4 ps             -20.6 ps, -6.6 ps
============  ============================  ============================

The worst are the same pins in every partition (``sns_tag[1]`` at 2,000 MT/s,
``sns_tag[0]`` and ``sns_tag[6]`` at 2,133 MT/s).

The mend (d64f16e and the commit of this record)
------------------------------------------------

- The partition abstract writes, with each corner's timing view and in the same
  session, the partition's clk register count and mean latency
  (``ldpc_channel_<corner>_clock.txt``). The LEF and the views came out byte for
  byte as before.
- ``flow/top/flat_reference.tcl`` estimates the flat mean from the routed top's
  own timing at the loaded corner.
- Each func pass of the top's ECO lowers the sense ports' minimum input delay,
  for its own repair only, by the shift to the flat reference where that is the
  earlier, and by a margin over the views' error, so that every sense pin of
  every partition keeps 18 ps at FF and 26 ps at SS over the earlier reference.
  The repair then pads the sense inputs on the routed top.
- The 2,000 MT/s ECO ends, as the faster grade's did, with a second func pass
  at SS: the first run of the mend (d64f16e) left host_ready's paths 3.5 ps short
  of setup at SS after the FF pass's 1,703 hold buffers, which the FF pass can't
  see (``signoff run --only slack,electrical``).

The constraints, budgets, exceptions and the flat check are unchanged.

The runs
--------

All in the working build, from the routed tops of eada81e (the ECO and what
follows it were run again; partitions, synthesis, placement, clock tree and
routing unchanged).

1. ECO at d64f16e's flow, both grades. At 2,000 MT/s the func passes read the
   flat reference 28.0 ps (SS) and 17.0 ps (FF) before the pass's own reference
   register and inserted 215 and 1,703 hold buffers; at 2,133 MT/s 1.7 and
   4.7 ps before, with 65 endpoints and 989 hold buffers at FF.
   ``make check-flat-timing`` passed every run at both grades (2,000 MT/s: hold
   FF func +2.2 ps, capture +2.4 ps; 2,133 MT/s: +5.7 ps and +5.7 ps).
   ``signoff run --only slack,electrical``: 2,133 MT/s passed (setup +34.1 ps,
   hold +5.6 ps); 2,000 MT/s failed setup at SS by -3.5 ps on host_ready into
   ``u_concentrator.second_entry[213]``.
2. The second func pass at SS at 2,000 MT/s (13 hold buffers; the pass's own
   worst setup +14.5 ps). ``signoff run --only slack,electrical`` passed: setup
   +13.3 ps, hold +10.8 ps.
3. After the mend the sense pins read, in the flat timing and with the scripts
   above (2,000 MT/s from run 1's layout; the second pass at SS adds delay only):

   ============  ==========================  ==========================
   layouts       FF: worst flat sense hold   SS: worst flat sense hold
   ============  ==========================  ==========================
   2,000 MT/s    +17.2 ps                    +35.8 ps
   2,133 MT/s    +18.9 ps                    +37.6 ps
   ============  ==========================  ==========================

   The views' error on these layouts reached -12.0 ps (FF) and -17.7 ps (SS)
   at 2,000 MT/s, and -13.8 ps and -21.9 ps at 2,133 MT/s, inside the margins.
4. ``signoff run --only placement,size,exceptions --record`` on both tops
   renewed the record: the tops' cell area is now 3,618.0 um2 at 2,000 MT/s (after run 2)
   (3,470.6 before) and 3,722.5 um2 at 2,133 MT/s (3,688.8 before); excepted
   endpoints (128 and 132) and synthesized cells are unchanged.

Clean clone of 4b7d533
----------------------

``make signoff-all SIGNOFF_FLAGS=--release`` in a fresh clone of 4b7d533, with
the locked limits beside it, started 20:32 on 27 December 2026 and ended
at 23:02 (150 minutes), with exit status 0. The partitions' final DEFs have the SHA-256 of the working
build's (``34a140cd…`` and ``d5f8b197…``), and the tops' ECO DEFs too
(``eec11f1e…`` at 2,000 MT/s, ``a4c9fec7…`` at 2,133 MT/s). Each ECO pass read
the same flat reference as in the working build.

==================  ============  ========  =======  ==============  ========
level               verdict       setup     hold     IR              power
==================  ============  ========  =======  ==============  ========
ldpc_channel        PASS, 29      +31.2 ps  +7.2 ps  0.33%           26.95 mW
ldpc_channel_2133   PASS, 29      +16.4 ps  +10.6    0.32%           29.25 mW
sardoal_ldpc        PASS, 30      +13.3 ps  +10.8    1.27% / 1.57%   219.2 mW
sardoal_ldpc_2133   PASS, 30      +34.1 ps  +5.6     1.38% / 1.70%   237.8 mW
==================  ============  ========  =======  ==============  ========

Each at the release bars; IR of the tops is VDD / VSS, and the record check
passed on every level with the record of this commit. The check lines of each
level and the flat timing lines are in ``sense_hold_flat_reference_signoff.txt``.

Flat timing (``make check-flat-timing``), worst slack of each run:

==========  ===============  ===============
run         2,000 MT/s       2,133 MT/s
==========  ===============  ===============
SS func     setup +30.4 ps,  setup +26.3 ps,
            hold +22.0 ps    hold +19.6 ps
SS shift    setup +334.5,    setup +419.6,
            hold +48.0       hold +53.8
SS capture  setup +334.5,    setup +419.6,
            hold +21.3       hold +19.6
FF func     hold +2.2        hold +5.7
FF shift    hold +14.7       hold +16.8
FF capture  hold +2.4         hold +5.7
==========  ===============  ===============

The worst hold at FF at 2,000 MT/s is no longer a sense input: it is the retry
port ``rty_ready`` into ``u_retry_manager.valid_q``, a top register, whose
budget the ECO counts from the top's own reference only.

Every own check of ``make signoff`` passed with its failing cases at both
grades: scan shift, the reset check, MBIST on the final netlists from AXI and
the TAP, the idle watch's failing cases, SLVT share (top 8.8% and 5.3% of its
own cells, whole design 5.2% and 5.3%), gating (98.3% of the top's flops, 99.5%
of all), idle and two-channel power (7.1% and 33.0% at 2,000 MT/s, 7.7% and
33.5% at 2,133 MT/s), flat timing, the mutant proofs, the hand-off views and
their SDC, the spares, drop-in, and leakage (whole die at SS 1.518 mW and
1.859 mW).
