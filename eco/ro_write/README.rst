======================================
Read-only register writes, release 1.4
======================================

In release 1.4 a write with ``axi_wstrb`` = 0b1111 to one of the top's read-only
registers (ID, CHAN_BUSY, MBIST_FAIL, CHAN_COUNT 0 to 7 and RETRY_COUNT, address
bit 15 at 0) is answered SLVERR and changes nothing. Every other access is
answered as in release 1.3, reads of these registers, writes to the RW
registers, to MBIST_CTRL and to unmapped addresses, partial-strobe writes and
the whole channel settings space included. In ``axi_regs`` the read-only
addresses become one more term of ``write_error`` in the local space. Such a
write already ends at its decode, so the term reaches only the write response,
and the holding registers, the bridge and the ``cfg_`` bus see what they saw in
1.3.

The ECO edits the routed tops of the 1.3 candidate. The present tops, laid out
again for the MBIST status order, do not carry it, so the make files named below
are no longer included by the Makefile and the targets run at commit f08452a.

Files
=====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``axi_regs.sv.patch``
     - the RTL patch, one hunk against ``rtl/axi_regs.sv``
   * - ``sardoal_ldpc_tb.sv.patch``
     - the top bench patch against ``tb/sardoal_ldpc_tb.sv``: the run
       ``+test=ro_write``, and SLVERR expected in ``+test=tables`` for its
       full-strobe writes to read-only registers
   * - ``reset_bad.patch``
     - a bad input, applied over the patched ``axi_regs.sv``: the AXI reset
       loads SLVERR when a read-only write executes in the reset cycle, as an
       OR of the new term at the response flop's D pin would
   * - ``edits.txt``, ``edits_2133.txt``
     - the edit list of each grade, with an ``expect`` line for every tapped net
   * - ``netlist_patch.rst``
     - the derivation of the edit lists and their equivalence proof
   * - ``README.rst``
     - this note

``rtl/`` and ``tb/`` are not edited, so the 1.3 databases still rebuild from
them.

The run ro_write
================

With the channels decoding the retry set first, so that every counter is away
from its reset value, the run writes every mapped top register and six unmapped
top addresses with full strobes and checks each response and the read-back. A
read-only register keeps its value and answers SLVERR, the RW registers take the
write with OKAY, a write to MBIST_CTRL without bit 0 answers OKAY and starts
nothing, and an unmapped address answers OKAY and reads 0. Partial-strobe writes
to every kind of address still answer SLVERR and change nothing. In each
channel's settings space, writes to OFFSET, to the read-only STATUS word and to
an unmapped word answer OKAY as in 1.3.

A write and a read presented in the same cycle must both be answered as
expected, and the write response must come in an earlier ``axi_clk`` cycle than
the read response, since the write executes first. The pairs are a read-only
write with reads of the same and of other registers, a RETRY_SHIFT write with
its read-back, and a settings write with a top register read.

The last part drives a full-strobe write to each read-only register at the
ports up to the cycle in which it executes. Without a reset, the SLVERR
response must follow in the next ``axi_clk`` cycle, which shows that the
bench's cycle is the execution cycle. With ``rst_axi_n`` asserted in that
cycle, ``axi_bresp`` must read OKAY from the first ``axi_clk`` edge of the reset
on and the response is lost, as for any access cut by the AXI reset. A write
to RETRY_SHIFT just before each case leaves OKAY on ``axi_bresp``, so a
response loaded in the reset would show there. The run ends with decoding on
every channel and the counters compared.

Make
====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - what it does
   * - ``ro-write-sources``
     - copies ``rtl/`` and ``tb/`` to ``build/ro_write/src`` and applies both
       patches with ``patch --fuzz=0``, so a hunk that does not apply exactly
       stops the build
   * - ``ro-write-bench``
     - every run of the top bench's sign-off list and ``ro_write``, each on the
       patched RTL with the patched bench, one log each in
       ``build/ro_write/bench``. A run passes on exit 0 with ``BENCH PASS`` and
       no failure line (``make -j 4`` runs four at once)
   * - ``ro-write-bench-old``
     - ``ro_write`` on the 1.3 RTL, which must fail with the ID write answered
       OKAY, every error line being a write answered OKAY where SLVERR is due
   * - ``ro-write-bench-reset-bad``
     - ``ro_write`` on the patched RTL with ``reset_bad.patch``, which must
       fail on the response in the AXI reset and on nothing else
   * - ``ci-ro-write``
     - the four targets above, for CI

The bench is run at RTL here. Once the ECO netlists exist, the same patched
bench runs on them in their gate-level sign-off runs, and sign-off runs
``ro_write`` only where the ECO's bench list names it.

Netlist patch
=============

``edits.txt`` (2,000 MT/s) and ``edits_2133.txt`` (2,133 MT/s) put four and six
spare gates of cluster c00 into each routed 1.3 top, ahead of the AXI reset
that feeds ``bresp_q[1]``.
``netlist_patch.rst`` gives how they were derived, the nets that they reuse and
why each has the function needed, and the proof of each edited netlist against
a synthesis of the patched RTL (``make ro-write-equiv``).
