Top run 01: constraints of the top against the early sign-off
=============================================================

The first early sign-off of the top ran on the synthesized top (RTL at 9759e2c, the
partitions boxed from their RTL ports) with ``signoff run signoff/sardoal_ldpc.toml
--early build/top/synth/sardoal_ldpc.v``. Lock and exceptions passed; the constraint
and budget checks failed:

.. code-block:: text

   FAIL  constrained  11 of 12 items passed
           fail input_delay/shift: 1 inputs have no set_input_delay: clk
   FAIL  sdc          13 of 21 items passed
           fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns
           fail driver/func: clk, rst_axi_n, rst_n and 20 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
           fail input_delay/shift: axi_araddr[0], axi_araddr[10], axi_araddr[11] and 610 more: no [[timing.port]] gives input_ns

Two causes. In shift mode the AXI divider and its reset synchronizer stay on the raw
``clk`` pin, ahead of the clock muxes, and the shift constraints named no clock there,
so ``clk`` was read as an untimed data input. And the locked limits give budgets only
for the sense, host, AXI and retry ports in functional mode, while the sign-off asks
for an entry behind every port delay, driver and load that the constraints set.

Fix: the shift constraints define ``clk`` at the shift period as well (the tester keeps
it running), and the configuration gives the remaining ports their own entries: the
TAP ports against ``tck`` with a fifth of its period outside, the scan ports, a driver
for each clock, reset and mode input, and in shift mode the tester's 2 ns on every
other port.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - constrained
     - 11 of 12
     - 12 of 12
   * - sdc
     - 13 of 21
     - 21 of 21
   * - exceptions
     - 3 of 3
     - 3 of 3

After the partition's abstract was written (run 02) the same check on the placed top
also judged the paths through the partitions' timing views:

.. code-block:: text

   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
           note: timed by set_max_delay alone, with no port budget: rst_axi_n, rst_n, trst_n
   PASS  sdc          21 of 21 items passed
   figures: timed_endpoints=14089 exceptions=12 excepted_endpoints=64

Unchecked: the early run has ideal clocks, so the port budgets' reference pins and
the clock arrivals are judged only by a whole sign-off run after the clock tree.
