Run 08: partition sign-off after the assertion change
=====================================================

The top's gate-level runs (run top 10) failed on the partition's memory-rule
assertions, which run inside the top's netlist simulations since the top reads the
partition as RTL. The simulator starts them from random register values, and the
synchronized reset inside a partition can come out of such a start as released for a
few cycles before the core reset has reached it. The in-flight marks of the
posterior check then hold random columns (column 37 of 36 in the first failure).

The assertions now wait until ``reset_n`` has been low for 8 cycles. The reset
pipeline from the top pin to the partition is 7 flops long, so no random start can
give 8 such cycles, while the specified core reset of 16 cycles gives at least 13.
The change sits in the simulation-only part of ``ldpc_channel.sv`` (commit db51a32):
synthesis of the new RTL wrote a netlist identical to the one the layout was built
from (same SHA-256), so the layout was not rebuilt.

To see that the checks still act after reset, a copy of the RTL with one planted RAM
enable in the idle window (at 14,500 ns of the workload) was simulated inside the
top's synthesized netlist from seeds 1 and 2: both runs stopped on
``idle_keeps_rams_off`` at 14,501 ns. The unmodified RTL passes the same runs.

Whole sign-off, ``signoff run signoff/ldpc_channel.toml -j 8 --record`` on db51a32
(18 minutes):

.. code-block:: text

   PASS  bench        11 of 11 items passed, 753 s
   PASS  power        3 of 3 items passed, 786 s
   PASS  rtl          7 of 7 items passed, 838 s
   PASS  routing      6 of 6 items passed, 895 s
   PASS  ir           2 of 2 items passed, 947 s
   PASS  drc          3 of 3 items passed, 970 s
   PASS  gatesim      16 of 16 items passed, 978 s
   OPEN  mutants      1 of 2 items passed, 1104 s
   SIGNOFF OPEN ldpc_channel (not signed off): 27 passed; open: mutants

==========================  ==========  ==========
figure                      run 07      run 08
==========================  ==========  ==========
setup slack (ps)            +31.1       +31.1
hold slack (ps)             +8.0        +8.0
power (mW)                  24.7        24.7
mutants caught              25 of 30    25 of 30
==========================  ==========  ==========

The layout and its figures are those of run 07. The mutants check drew the same 30
mutants and the same five survivors, which signoff/pending explains.
