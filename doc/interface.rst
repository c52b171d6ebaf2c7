=========================
Sardoal-LDPC interface
=========================

This is what is seen at the ports and registers of the channel partition
``ldpc_channel`` and of the top ``sardoal_ldpc``. The arithmetic behind the
data, the schedule and the reset lengths are given in the specification. Where
two requests can meet on one address or resource, the outcome is given in the
last section, or it is stated that the order is free.

Conventions
===========

Every port belongs to one clock. The sense, decision, failure, settings and
MBIST ports of a partition, and the sense, host and retry ports of the top,
belong to ``clk``. The AXI4-Lite ports belong to ``axi_clk``, whose phase is
forwarded on ``axi_phase``. The TAP ports belong to ``tck``.

A valid/ready transfer takes place at a rising edge at which both valid and ready
are 1. Valid never waits for ready. Once valid is 1, it and its payload stay
unchanged until the transfer. Ready may rise and fall at any time. All resets are
active low.

A partition registers every input at its pin and drives every output from a
register. In the tables, "pin register" means that a value presented at the pin
is seen by the logic one cycle later.

Partition ldpc_channel
======================

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 ns (``tck`` in shift mode)
   * - ``rst_n``
     - in
     - 1
     - core reset
   * - ``sns_valid``, ``sns_ready``
     - in, out
     - 1, 1
     - sense beat handshake
   * - ``sns_cells``
     - in
     - 48
     - region of cell i at ``[3i+2:3i]``, i = 0 to 15
   * - ``sns_bin``
     - in
     - 6
     - drift bin, valid with beat 0
   * - ``sns_tag``
     - in
     - 8
     - codeword tag, valid with beat 0
   * - ``sns_attempt``
     - in
     - 2
     - read attempt 0 to 3, valid with beat 0
   * - ``dec_valid``, ``dec_ready``
     - out, in
     - 1, 1
     - decision word handshake
   * - ``dec_data``
     - out
     - 32
     - decision word, bit j = hard decision of codeword bit 32w + j
   * - ``dec_tag``
     - out
     - 8
     - tag of the codeword, constant over its 32 words
   * - ``dec_status``
     - out
     - 1
     - 0 corrected, 1 uncorrectable, constant over its 32 words
   * - ``dec_last``
     - out
     - 1
     - 1 on word 31
   * - ``fail_valid``, ``fail_ready``
     - out, in
     - 1, 1
     - failure notice handshake
   * - ``fail_tag``, ``fail_bin``, ``fail_attempt``
     - out
     - 8, 6, 2
     - tag, drift bin and the attempt that failed
   * - ``cfg_req``
     - in
     - 1
     - settings access request, a one-cycle pulse
   * - ``cfg_we``
     - in
     - 1
     - 1 write, 0 read
   * - ``cfg_addr``
     - in
     - 10
     - settings word address
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - access done, a one-cycle pulse
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid with ``cfg_ack``
   * - ``cfg_enable``
     - in
     - 1
     - channel enable, a level
   * - ``cfg_busy``
     - out
     - 1
     - a codeword is in the partition or the table builder runs
   * - ``mbist_en``
     - in
     - 1
     - RAMs under test, one operation per cycle
   * - ``mbist_op``
     - in
     - 1
     - 1 write, 0 read and compare
   * - ``mbist_addr``
     - in
     - 8
     - address for every macro
   * - ``mbist_pat``
     - in
     - 1
     - value of every data bit
   * - ``mbist_fail``
     - out
     - 1
     - sticky mismatch flag
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     - test mode and scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains (``scan_out`` is 0 before stitching)

Sense port
----------

A codeword is 36 beats in block column order. Beat c carries block column c,
cell i holding codeword bits 32c + 2i (lower) and 32c + 2i + 1 (upper). The
bin, tag and attempt are taken with beat 0 and ignored on later beats.

``sns_ready`` is 0:

* while the partition is in reset or ``mbist_en`` has been seen,
* before a codeword's first beat, while ``cfg_enable`` is 0,
* while the table for a presented first beat is not yet built,
* while the previous codeword occupies the decoder (until its verdict),
* while a failure notice waits to be taken,
* for beat c of the next codeword, until decision word c of the previous
  codeword has been read from the posterior RAM.

The table builder starts when a first beat is presented (``sns_valid`` is 1 with
the beat count at 0), ``cfg_enable`` is 1, no table is built or being built, and
the previous codeword's load has left the mapper. A codeword whose first beat was
taken is always completed, all 36 beats, even if ``cfg_enable`` falls.

Decision and failure ports
--------------------------

A delivered codeword gives 32 words, w = 0 to 31 in order, with ``dec_last`` on
word 31. With ``dec_ready`` held at 1 the 32 words leave on 32 consecutive
cycles. A failed codeword with attempt below RETRY_LIMIT gives one failure
notice instead, and ``fail_valid`` stays 1 until ``fail_ready``. A partition's
decisions and notices leave in the order of their codewords.

Settings bus
------------

``cfg_req`` is a one-cycle pulse. ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` are
valid with it and held until ``cfg_ack``. ``cfg_ack`` is a one-cycle pulse 1 to
8 cycles after ``cfg_req`` at the pins. For a read, ``cfg_rdata`` is valid in
the same cycle. At most one access is outstanding, so the next ``cfg_req`` comes
at the earliest in the cycle after ``cfg_ack``. A mixture access waits while the
table builder reads the RAM. ``cfg_req`` is not sent while the partition is in
reset, and one sent then is ignored.

``cfg_busy`` rises at most 2 cycles after a first beat is taken and falls at
most 2 cycles after the codeword's last decision word or its failure notice is
taken. It is also 1 while the table builder runs.

Settings map
------------

``cfg_addr`` is a word address.

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 14 36

   * - word
     - name
     - access
     - reset
     - function
   * - 0x000
     - OFFSET
     - RW [1:0]
     - 1
     - min-sum offset beta
   * - 0x001
     - ITER_LIMIT
     - RW [3:0]
     - 10
     - iteration limit, a write of 0 to bits [3:0] is stored as 1, above 10 as 10
   * - 0x002
     - RETRY_LIMIT
     - RW [1:0]
     - 3
     - a failure at an attempt below it gives a failure notice
   * - 0x003
     - STATUS
     - RO
     - 0
     - [0] busy, [1] table built and not yet used (0 once the first beat is
       taken or the table is discarded), [7:4] iterations of the last finished
       codeword, [8] last finished codeword failed
   * - 0x008 + 8a + j
     - REF a j
     - RW [9:0]
     - 128(j+1) + 16a
     - reference j (0 to 6) of attempt a (0 to 3)
   * - 0x100 to 0x1FF
     - MIX
     - WO
     - none
     - mixture word 4 x bin + state, a read returns 0 and does not enable the
       RAM
   * - other
     -
     -
     -
     - reads 0, writes ignored, acknowledged

Unused bits of a register read 0 and are ignored on a write. A finished codeword
is one that was delivered or whose failure notice was taken. STATUS[8] is 1 when
it gave a failure notice or status 1, and STATUS[7:4] then reads the
iteration limit that the codeword ran with.
The REF words of attempt a are 0x008 + 8a to 0x00E + 8a, and 0x00F + 8a reads 0.

OFFSET, ITER_LIMIT and RETRY_LIMIT are sampled when a codeword's first beat is
taken, and the references when the table builder starts. A change applies from
the next codeword, never to one already taken.

MBIST bus
---------

The MBIST inputs are pin registered. Each cycle with ``mbist_en`` = 1 applies one
operation to all 11 macros at ``mbist_addr``, and a macro whose depth is not
above ``mbist_addr`` ignores it (the 64-deep macros take addresses 0 to 63, the
128-deep ones 0 to 127 and the mixture RAM 0 to 255). A write (``mbist_op`` = 1)
sets every bit to ``mbist_pat``. A read (``mbist_op`` = 0) compares every bit
with ``mbist_pat``. The 1R1W macros are read and written through their read and
write ports, and the mixture RAM through its single port.

``mbist_fail`` is set by a mismatch and stays set. A read that enters the pin
register in cycle n shows its result on ``mbist_fail`` by cycle n + 4. The flag
is cleared at most 4 cycles after ``mbist_en`` = 0 reaches the pin register,
which also drops the results still in flight. The controller therefore keeps
``mbist_en`` at 1 for at least 4 cycles after the last read it wants judged,
repeating that read, and samples ``mbist_fail`` before it lowers ``mbist_en``.
While ``mbist_en`` is 1 the decoder is held idle and ``sns_ready`` is 0.

Reset at the ports
------------------

From the third rising edge after ``rst_n`` falls at the pin until at most 4
cycles after it rises, ``sns_ready``, ``dec_valid``, ``fail_valid``, ``cfg_ack``,
``cfg_busy`` and ``mbist_fail`` are 0. The 3 edges are those of the partition's
reset pipeline register, the root gate's enable register and the first gated
edge (the specification, section Minimum reset lengths). A beat taken before
that edge belongs to a codeword that the reset drops. The first beat taken after
the reset is beat 0 of a codeword, so the media sends a cut codeword again from
its first beat. From the fourth cycle
after the rise the partition takes ``cfg_req`` and, once enabled and its table
built, sense beats. Settings return to their reset values. RAM contents, the
mixture words included, are kept.

Top sardoal_ldpc
================

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 ns
   * - ``rst_n``, ``rst_axi_n``
     - in
     - 1, 1
     - core reset, AXI reset
   * - ``sns<k>_valid``, ``sns<k>_ready``
     - in, out
     - 1, 1
     - sense handshake of channel k = 0 to 7
   * - ``sns<k>_cells``, ``_bin``, ``_tag``, ``_attempt``
     - in
     - 48, 6, 8, 2
     - as the partition's sense port, straight to ``u_chan<k>``
   * - ``host_valid``, ``host_ready``
     - out, in
     - 1, 1
     - host beat handshake
   * - ``host_data``
     - out
     - 256
     - decision words 8n to 8n + 7 of beat n, word w at ``[32(w mod 8)+31:32(w mod 8)]``
   * - ``host_chan``, ``host_tag``, ``host_status``
     - out
     - 3, 8, 1
     - channel, tag and status, constant over the 4 beats
   * - ``host_last``
     - out
     - 1
     - 1 on beat 3
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 16
     - write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 16
     - read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - read data and response
   * - ``axi_phase``
     - out
     - 1
     - ``axi_clk`` forwarded, the AXI master samples and drives on its
       rising edge
   * - ``rty_valid``, ``rty_ready``
     - out, in
     - 1, 1
     - retry request handshake
   * - ``rty_chan``, ``rty_tag``, ``rty_attempt``, ``rty_shift``
     - out
     - 3, 8, 2, 1
     - channel, tag, attempt to read (failed attempt + 1), RETRY_SHIFT bit of
       the channel as it stands when ``rty_valid`` rises
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - in, in, in, out, in
     - 1 each
     - IEEE 1149.1 test access port
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     - test mode and scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains

Host bus
--------

Each delivered codeword goes out as 4 beats. Host bit i of beat n is
information bit 256n + i of the codeword, so the four beats carry the 1,024
information bits in order. ``host_last`` marks beat 3. The four beats of one
codeword follow each other with no other channel's beat between them, although
``host_valid`` can be 0 between them while the words arrive. Codewords of one
channel leave in the order the partition delivered them. Among channels the
arbiter serves one whole codeword at a time, round-robin. The arbiter chooses
the next codeword once the last beat of channel k's codeword has entered its
two-beat output queue, which can be while beat 2 still waits for
``host_ready``. It grants the next channel in the order k + 1, k + 2 and so on
(mod 8) that has a beat ready then, or else the first to get one.

Retry requests
--------------

Every failure notice gives exactly one retry request, held until ``rty_ready``.
Notices of several channels are served round-robin in the same way as the host
bus. The retry manager holds one request at a time. While it waits for
``rty_ready``, the notices of every channel wait in the spine and in their
partitions, and a partition with a waiting notice holds its sense port. The
media must take a retry request without waiting for any sense transfer.

AXI4-Lite
---------

The slave takes the write address, the write data and the read address each
into a holding register of its own. The ready of a channel rises in the cycle
after its valid when that register is empty and the slave holds another access
or a response, and at most one cycle later otherwise, while the AXI clock gate
opens. It falls after the transfer. One access executes at a time from the
holding registers. A write executes once its
address and data are both held and the previous write response has been taken,
and a read once its address is held and the previous read response has been
taken. When a write and a read are both waiting, the write executes first, so a
write and a read presented in the same cycle are served write first. A holding
register is freed when its access is answered. ``axi_bvalid`` and ``axi_rvalid``
stay 1 until ``axi_bready`` and ``axi_rready``.

A top register is answered in the ``axi_clk`` cycle after its access executes.
A channel settings word is answered when its ``cfg_ack`` is back, at most 12
``axi_clk`` cycles after it executes. The responses are OKAY (0b00) and SLVERR
(0b10). A read answered with SLVERR returns 0. Address bits [1:0] are ignored.

A write with ``axi_wstrb`` other than 0b1111 is answered SLVERR and changes
nothing, at every address.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 12 42

   * - address
     - name
     - access
     - reset
     - function
   * - 0x0000
     - ID
     - RO
     - 0x53444C01
     -
   * - 0x0004
     - CHAN_ENABLE
     - RW [7:0]
     - 0
     - drives ``cfg_enable`` of channel k from bit k
   * - 0x0008
     - CHAN_BUSY
     - RO [7:0]
     - none
     - ``cfg_busy`` of each partition
   * - 0x000C
     - TABLES_VALID
     - RW [7:0]
     - 0
     - software's mark that channel k's settings and tables are loaded
   * - 0x0010
     - MBIST_CTRL
     - W [0], R [3:0]
     - 0
     - a write of 1 to bit 0 requests a start. Reads give [0] running, [1] done,
       [2] refused, [3] pass
   * - 0x0014
     - MBIST_FAIL
     - RO [7:0]
     - 0
     - fail bit of each partition from the last run
   * - 0x0018
     - RETRY_SHIFT
     - RW [7:0]
     - 0
     - bit k goes out on ``rty_shift`` with channel k's requests
   * - 0x0020 + 4k
     - CHAN_COUNT k
     - RO
     - 0
     - [15:0] codewords of channel k delivered with status 0, [31:16] with
       status 1, counted at ``host_last``, both wrap
   * - 0x0040
     - RETRY_COUNT
     - RO [15:0]
     - 0
     - retry requests transferred, wraps
   * - 0x8000 + 0x1000k + 4w
     - settings word w of channel k
     - as the settings map
     - as the settings map
     - k = 0 to 7, w = 0 to 1023, reached over ``cfg_``
   * - other
     -
     -
     -
     - reads 0 with OKAY, writes ignored with OKAY

CHAN_ENABLE, TABLES_VALID and RETRY_SHIFT are reset by ``rst_axi_n``.
CHAN_ENABLE and TABLES_VALID are also held at 0 while the AXI side sees the core
reset, because the partitions' settings are lost with it. CHAN_BUSY,
MBIST_CTRL, MBIST_FAIL and the counters are ``clk`` registers reset by
``rst_n``. From release 1.4, a write with ``axi_wstrb`` = 0b1111 to ID,
CHAN_BUSY, MBIST_FAIL, CHAN_COUNT k or RETRY_COUNT is answered SLVERR and
changes nothing; releases before 1.4 answer it OKAY and change nothing too.
Writes to unmapped addresses are ignored with OKAY in every release. The rules
that refuse writes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - access
     - response
   * - CHAN_ENABLE write with a 1 in a bit whose TABLES_VALID bit is 0
     - SLVERR, no change to any bit
   * - CHAN_ENABLE or TABLES_VALID write while MBIST runs (running = 1)
     - SLVERR, no change
   * - CHAN_ENABLE or TABLES_VALID write while the core reset is seen
     - SLVERR, no change
   * - MIX write (settings words 0x100 to 0x1FF) while MBIST runs
     - SLVERR, no change
   * - settings word access while the core reset is asserted
     - SLVERR at once, no ``cfg_`` access
   * - write with ``axi_wstrb`` other than 0b1111
     - SLVERR, no change
   * - write with ``axi_wstrb`` = 0b1111 to ID, CHAN_BUSY, MBIST_FAIL, CHAN_COUNT k
       or RETRY_COUNT (release 1.4 on; OKAY before)
     - SLVERR, no change

Clearing bits of CHAN_ENABLE is always allowed outside MBIST. Clearing a
TABLES_VALID bit does not disable its channel.

MBIST control
-------------

A start request comes from a write of 1 to MBIST_CTRL bit 0 or from the TAP.
It sets running at once and watches the channels for 8 ``clk`` cycles. If any
CHAN_ENABLE or CHAN_BUSY bit is 1 in that time, the start is refused: refused is
set, running falls one ``axi_clk`` cycle later and nothing else changes.
Otherwise the run clears done, refused, pass and MBIST_FAIL, holds TABLES_VALID
at 0 and runs March C-, 2,560 operations followed by 10 cycles in which the last
read is repeated. At the end MBIST_FAIL holds the fail bit of each partition and
pass is 1 if all are 0. Done rises one ``axi_clk`` cycle later, and running
falls one ``axi_clk`` cycle after done. Running stays 1 for 2,582 ``clk``
cycles in a run and for 10 in a refused start. A start request while running is
1 is ignored. A core reset aborts a run and clears the
status. RAM contents are undefined after a run.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
0b0001. There is no boundary register. Every register shifts least significant
bit first, ``tdi`` entering at the top bit of the selected register and bit 0
leaving on ``tdo``. ``tdo`` changes on the falling edge of ``tck``, and is 0
outside the Shift-IR and Shift-DR states. An instruction takes effect in
Update-IR.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - instruction
     - code
     - DR bits
     - function
   * - IDCODE
     - 0b0001
     - 32
     - selected in Test-Logic-Reset, captures 0x0DA70001
   * - MBIST_START
     - 0b0010
     - 1
     - captures 0, Update-DR with 1 requests a start
   * - MBIST_STATUS
     - 0b0011
     - 12
     - captures [0] running, [1] done, [2] refused, [3] pass, [11:4] MBIST_FAIL
   * - BYPASS
     - 0b1111
     - 1
     - captures 0, and every other code selects it too

The IDCODE value 0x0DA70001 has version 0, part number 0xDA70, a manufacturer
field of 0 and bit 0 set. The manufacturer field is to be replaced by the
chip's own code at integration. A start request is held as a level in ``tck``,
crosses into ``clk`` through a synchronizer, waits until no channel access of the
register block is in progress, and is then judged as an AXI start is. The status
bits cross into ``tck`` through synchronizers, each bound to one ``clk`` period.
The result bits are set one ``axi_clk`` cycle before done, so a capture that
shows done also shows the result of the run, and refused or done rises one
``axi_clk`` cycle before running falls, so a capture that shows running at 0
also shows the outcome of the start.

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - seen at the ports
   * - ``rst_n``
     - From at most 8 ``clk`` cycles after the fall, ``sns<k>_ready``,
       ``host_valid`` and ``rty_valid`` are 0 until the partitions and the top
       leave reset, at most 8 cycles after the rise. A settings access is
       answered SLVERR from at most 8 ``axi_clk`` cycles after the fall until
       at most 8 ``axi_clk`` cycles after the rise. CHAN_ENABLE and
       TABLES_VALID read 0 and refuse writes in the same window. Other AXI
       registers answer OKAY throughout, the ``clk`` registers reading their
       reset values, and an MBIST start is ignored. TAP requests are
       ignored.
   * - ``rst_axi_n``
     - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
       ``axi_rvalid`` are 0 at once, and until 2 ``axi_clk`` edges after the
       rise. CHAN_ENABLE, TABLES_VALID and RETRY_SHIFT read 0 afterwards. The
       channels finish the codewords they have started.
   * - ``trst_n``
     - The TAP is in Test-Logic-Reset at once, and stays there for the first 2
       rising ``tck`` edges after the rise. ``tdo`` is 0.

``axi_clk`` and ``axi_phase`` stop while ``rst_n`` and ``rst_axi_n`` are both
asserted, and run otherwise.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - mixture write while the table builder reads the mixture RAM
     - The write waits until the builder's reads are done (``cfg_ack`` later,
       at most 8 cycles), then is written. The table being built or built is
       discarded and rebuilt with the new word.
   * - REF or MIX write while a table is built and not yet used, or being built
     - The table is discarded and the builder starts again, so the next
       codeword uses the new values. The table of a codeword whose first beat
       was taken is never changed.
   * - REF or MIX write and a first beat taken in the same cycle
     - Order free: the codeword uses either the old table or a table built
       with the write, never a mix of the two.
   * - OFFSET, ITER_LIMIT or RETRY_LIMIT changed mid-codeword
     - The codeword keeps the values sampled at its first beat. The next
       codeword uses the new ones.
   * - ITER_LIMIT written with bits [3:0] at 0, or at 11 to 15
     - Stored and read back as 1, or as 10.
   * - RETRY_LIMIT 0
     - No failure notice and no retry request. A failing codeword is delivered
       with status 1 at its first attempt.
   * - attempt at or above RETRY_LIMIT
     - A failure is delivered with status 1, whatever the attempt number.
   * - ``cfg_enable`` falls with a table built, unused
     - The table is discarded. A codeword already taken is completed.
   * - table built before the settings were loaded (second review, case 5)
     - Cannot happen: tables are built only while the channel is enabled, a
       channel is enabled only with its TABLES_VALID bit set, and a later REF or
       MIX write or a disable discards an unused table, which is rebuilt before
       the beat is taken.
   * - MBIST started from the TAP and from AXI in the same cycle
     - One run.
   * - MBIST start while a channel is enabled or busy
     - Refused (refused = 1). Decoding goes on undisturbed.
   * - MBIST start while a run is in progress
     - Ignored.
   * - MBIST start and a CHAN_ENABLE write that meet
     - Order free. Either the write takes effect and the start is refused in
       its 8-cycle check, or the start comes first and the write gets SLVERR.
       A run never starts with a channel enabled.
   * - MIX write, CHAN_ENABLE or TABLES_VALID write while MBIST runs (second
       review, case 6)
     - SLVERR, no change. Every run clears TABLES_VALID, and CHAN_ENABLE refuses
       a bit whose TABLES_VALID bit is 0, so no channel runs on tables that a
       run destroyed.
   * - other settings words while MBIST runs
     - Served normally. MIX reads return 0 as always.
   * - core reset during an MBIST run
     - The run is aborted and its status cleared. RAM contents are undefined.
   * - core reset alone during a sense beat, host beat or retry request
     - The codewords in the partitions are dropped. A host codeword already
       partly sent is cut without ``host_last`` and is not counted, and a
       waiting retry request is dropped. CHAN_ENABLE and TABLES_VALID are
       cleared, RETRY_SHIFT and the TAP stay as they are.
   * - core reset alone during a settings access
     - A pending access is answered once with SLVERR and may or may not have
       taken effect (order free). New settings accesses get SLVERR at once.
   * - AXI reset alone during an access
     - The response is lost. A settings write already sent on ``cfg_`` takes
       effect, one not yet sent does not (order free). Decoding goes on.
   * - TAP reset alone during a Shift-DR or an MBIST start
     - No Update-DR happens, so no request. A request already passed to
       ``clk`` stands (order free).
   * - access in the first cycle after a reset ends
     - AXI: waits with ready at 0 for 2 ``axi_clk`` edges, then is served.
       Settings after a core reset: SLVERR until the AXI side sees the core
       out of reset (at most 8 ``axi_clk`` cycles), then served. Sense beats:
       taken from 4 cycles after the partition's reset ends, once the channel
       is enabled and its table built.
   * - ``host_ready`` held at 0
     - Beats wait. Once its 10-word buffer (8 words in the concentrator, 2 in
       the spine) is full, each partition's ``dec_ready`` is
       held at 0, its read-out stops and its next codeword's beat c waits for
       decision word c. Nothing is lost.
   * - ``dec_ready`` held at 0 at a partition
     - ``dec_valid`` and the word stay. The read-out and the next codeword's
       beats wait as above.
   * - ``fail_ready`` held at 0 at a partition
     - ``fail_valid`` stays and ``sns_ready`` is 0.
   * - ``rty_ready`` held at 0
     - The request stays. Further notices wait in the spine and in their
       partitions, which hold their sense ports.
   * - write and read presented in the same cycle
     - The write is served first.
   * - unmapped address
     - Read 0 with OKAY, write ignored with OKAY. Inside the settings window an
       unmapped word also answers OKAY (read 0).
   * - several channels with a codeword or a request ready
     - Round-robin, one whole codeword or one request at a time.
   * - next codeword's load and the previous codeword's read-out
     - Beat c of the next codeword waits until decision word c of the previous
       one has been read, so no word is overwritten before it leaves.
