Run 07: sign-off of the partition at RTL freeze
===============================================

The RTL was frozen at 6d92cfe. Since run 06 the partition's RTL changed only in its
assertions, which synthesis does not read, and the benches gained the strong, corner
and rotations case sets. We ran the whole sign-off again on the routed partition of
run 06 (``signoff run signoff/ldpc_channel.toml --record -j 8``, 15 minutes):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 494 s
   PASS  gatesim      16 of 16 items passed, 780 s
   PASS  ir           2 of 2 items passed, 903 s
   OPEN  mutants      1 of 2 items passed, 903 s
   SIGNOFF OPEN ldpc_channel (not signed off): 27 passed; open: mutants

==========================  ==========
figure                      run 07
==========================  ==========
setup slack (ps)            +31.1
hold slack (ps)             +8.0
clock skew (ps)             24.8
clock latency at SS (ps)    264
static IR drop              0.29% (limit 0.8%)
power (mW)                  24.7, memories 16.9
utilization                 55.5%
mutants caught              25 of 30 (26 needed), 16 of 20 in control
==========================  ==========

The figures equal run 06's in runs/signoff.csv. The rtl check proves the routed
netlist of RTL ab21715 against the frozen RTL. The five survivors that remain are
analysed in signoff/pending: three need a lost cancel at one pipeline stage, which
the next stage masks, one flips a syndrome bit an even number of times, and one adds
reads that no output uses. None is reachable from the ports, so the check stays
open and the design is not changed for it.
