==========================
Sardoal-LDPC specification
==========================

Sardoal-LDPC is the soft-decision read engine of a phase-change storage
controller, built in ASAP7 for a 1.0 GHz core clock at SS, 0.63 V and 100 C.
Eight copies of one channel partition (``ldpc_channel``) each decode the sense
data of one media channel. A shared top (``sardoal_ldpc``) holds the AXI4-Lite
register block, the retry manager, the concentrator onto the host bus, the MBIST
controller and the test access port.

This document is the plan of the block, with its floorplan and clocking. What is
seen at the ports and registers, with every handshake and every collision, is
given in the interface specification. The RTL is frozen at commit 6d92cfe
(section Area gives the outline that follows from it). A later RTL change needs a
reason from a report, a review or a failing test.

Design
======

A partition takes 16 cells of 3 bits per cycle on a valid/ready sense port. Each
cell is an MLC phase-change cell that holds two code bits, and its 3 bits give
the region (0 to 7) in which its resistance fell between seven reference
positions. One sense beat therefore carries exactly one block column of 32 code
bits, and a codeword of 1,152 bits arrives as 36 beats. The drift bin, tag and
read attempt come with the first beat.

The partition has four units.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - unit
     - module
     - function
   * - table builder
     - ``table_builder``
     - Reads the four mixture words of the codeword's drift bin from the
       mixture RAM and computes a 6-bit LLR for each of the 8 regions and
       2 bits, at the reference positions of the codeword's attempt.
   * - mapper
     - ``llr_mapper``
     - Looks up the 32 channel LLRs of each beat in that table.
   * - layered decoder
     - ``layer_decoder``
     - Layered offset min-sum over one block column per cycle, with a read and
       a write circulant shifter of 256 bits, the min-finder, the V2C FIFO and
       the check-state store.
   * - scheduler
     - ``decode_scheduler``
     - Sequences load, layers and iterations, computes the syndrome, stops
       early or at the iteration limit, streams the 32 decision words and
       raises failure notices.

The top units are listed below. The top also contains one pipeline register
per partition for the decision stream, placed in the spine near that
partition.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - unit
     - module
     - function
   * - register block
     - ``axi_regs``
     - AXI4-Lite slave on ``axi_clk``. Holds the channel enables and status
       registers and reaches every partition's settings and mixture table over
       its ``cfg_`` bus through a bridge into ``clk``.
   * - retry manager
     - ``retry_manager``
     - Turns each failure notice into a retry request for a re-read with
       shifted references.
   * - concentrator
     - ``concentrator``
     - Packs each channel's 32-bit decision words into 256-bit beats and
       arbitrates round-robin, one whole codeword at a time, onto the host bus.
   * - MBIST controller
     - ``mbist_ctrl``
     - Runs March C- on all 88 macros, all partitions in parallel.
   * - test access port
     - ``jtag_tap``
     - IEEE 1149.1 TAP with BYPASS, IDCODE and two MBIST instructions. There is
       no boundary register.
   * - clocks and resets
     - ``clock_reset``
     - AXI clock divider, scan clock muxes, reset synchronizers and the top's
       root clock gates.

Normal operation
================

Software loads the mixture words and the reference positions of every channel,
sets the channel's bit in TABLES_VALID and then its bit in CHAN_ENABLE. The media
then sends codewords on the sense port of that channel.

When the first beat of a codeword is presented, the table builder starts at once
with ``sns_ready`` still low. It reads the four mixture words of the drift bin,
computes the table, and the first beat is taken when the table is ready. The
builder normally works while the previous codeword is still decoding, so the
wait is hidden. The 36 beats then pass through the mapper straight into the
first layer of the first iteration, which keeps pace with them.

The decoder runs layers of 44 cycles, four per iteration. After each iteration
the syndrome of the hard decisions is checked. A codeword whose syndrome is zero
stops, and its 32 decision words (the 1,024 information bits) are read out of
the posterior RAM, one per cycle, on the ``dec_`` port. The top packs them into
four host beats. A codeword that reaches the iteration limit without converging
fails. If its attempt is below the retry limit, the partition sends a failure
notice and the top asks the media for a re-read with the next attempt, which
uses the next set of reference positions. At the last attempt the decisions are
delivered anyway, marked uncorrectable.

As an example, a codeword that converges after three iterations, with
back-to-back beats and no other traffic, leaves the host bus 569 cycles after
its last sense beat (section Latency).

Code
====

The code is quasi-cyclic with length N = 1,152 and circulant size Z = 32, so the
parity-check matrix has 4 block rows (the layers l = 0 to 3) and 36 block columns
(c = 0 to 35). Columns 0 to 31 carry the 1,024 information bits and columns 32 to
35 the parity. The rate is 1024/1152 = 8/9.

Base matrix
-----------

The shift table S[l][c] gives every circulant. A value of -1 means that the
block is zero.

.. code-block:: text

   c    0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17
   L0  24 -1 19 13 -1  4  6 -1  6  7 -1 30 15 -1 22  7 -1 17
   L1  26 16 -1  8  9 -1 22  0 -1 21 24 -1 13 17 -1 31 12 -1
   L2  -1 31 30 -1 19 21 -1  5 19 -1 20  4 -1 28  5 -1 15  7
   L3   2 25 22 18  6 30 27 25 18 13 15  5 26 31 20 21  1 14

   c   18 19 20 21 22 23 24 25 26 27 28 29 30 31 32 33 34 35
   L0   9 -1  5 13 -1 21  2 -1 25  1 -1 21  5 -1  1  6 -1  1
   L1  14  4 -1  3  3 -1 25 26 -1  2  9 -1 12 27 -1 12 30 -1
   L2  -1  1 23 -1 10 16 -1 12  5 -1 17 23 -1 12 -1 -1 24 31
   L3   2  7  7  1 10  7 26  5  1  2 21  5 14 22 28 29 14 20

Check r (0 to 31) of layer l is connected to bit (r + S[l][c]) mod 32 of block
column c. Bit b of block column c is codeword bit 32c + b.

Every information column has a circulant in layer 3 and in two of the layers 0
to 2: layers 0 and 1 when c mod 3 = 0, layers 1 and 2 when c mod 3 = 1, and
layers 0 and 2 when c mod 3 = 2. So every information column has weight 3. The
parity columns follow the pattern rows 1101, 0110, 0011 and 1111 (layers 0 to 3,
columns 32 to 35), which gives parity column weights 2, 3, 3 and 3. The layer
weights are 24, 24, 23 and 36. Layers 0 to 2 have at most 32 circulants each,
which leaves room for distinct shift differences below. Layer 3 has every
column, so the syndrome formed while layer 3 writes back sees every bit.

No 4-cycles
-----------

A 4-cycle needs two layers a and b and two columns c and d that both layers
share, with S[a][c] - S[b][c] = S[a][d] - S[b][d] (mod 32). For every pair of
layers, the shift differences (S[a][c] - S[b][c]) mod 32 over their shared
columns are all distinct, so no such pair of columns exists. The pairs share
12 (layers 0 and 1), 11 (0 and 2), 24 (0 and 3), 12 (1 and 2), 24 (1 and 3) and
23 (2 and 3) columns. Each of these counts is at most 32, the number of possible
differences. This is why layers 0 to 2 cannot be full. The girth of the code is
therefore at least 6.

Parity part invertible
----------------------

The parity part H_par is the 4 x 4 block matrix of columns 32 to 35. Over the
ring R = GF(2)[x]/(x^32 - 1) each circulant is the monomial x^S and a zero block
is 0, so det(H_par) is a polynomial in R. Because 32 is a power of 2,
x^32 - 1 = (x + 1)^32, and a polynomial is a unit of R exactly when it is not
divisible by x + 1, that is when it has an odd number of terms. Setting x = 1
maps det(H_par) to the determinant of the 0/1 pattern over GF(2). The pattern
determinant of rows 1101, 0110, 0011, 1111 is 1, so det(H_par) is a unit for any
choice of shifts and H_par is invertible. For the shifts above, det(H_par) has 5
terms (given below).

The encoder computes parity = H_par^-1 H_info u over GF(2), where u is the
information vector. The reference model's check, ``model/ldpc_code.py --check``,
recomputes both properties from the shift table: the distinct differences of
every layer pair, the rank of the pattern (4 over GF(2)), det(H_par) over R
(x + x^25 + x^26 + x^27 + x^31, 5 terms) and the rank of the expanded 128 x 128
parity part (128). It also checks the column memberships and weights,
the schedule's read and write cycles, and that random information words encode
to a zero syndrome. It fails on a shift table that breaks any of these
(``--perturb-shift`` gives one).

Fixed-point widths
==================

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - quantity
     - format
     - range
   * - region index
     - 3 bits unsigned
     - 0 to 7
   * - reference position ref[j]
     - 10 bits unsigned
     - 0 to 1023
   * - mixture mean mu
     - 10 bits unsigned
     - 0 to 1023
   * - inverse spread k
     - 6 bits unsigned
     - 0 to 63
   * - penalty c
     - 8 bits unsigned
     - 0 to 255
   * - region centre x
     - 11 bits, clamped to 10
     - 0 to 1023
   * - scaled distance t
     - 8 bits unsigned
     - 0 to 255
   * - state cost D
     - 9 bits unsigned
     - 0 to 511
   * - cost difference diff
     - 10 bits signed
     - -511 to 511
   * - channel LLR
     - 6 bits signed
     - -31 to 31
   * - decoder lane input, posterior P, V2C message Q
     - 8 bits signed, saturated
     - -127 to 127
   * - check magnitudes min1, min2
     - 6 bits unsigned
     - 0 to 63
   * - check message R
     - 7 bits signed
     - -63 to 63
   * - minimum index idx
     - 6 bits
     - 0 to 35
   * - offset beta
     - 2 bits
     - 0 to 3
   * - iteration count
     - 4 bits
     - 1 to 10

Table builder
=============

A mixture word for drift bin b and state s sits at address 4b + s of the
mixture RAM. Its fields are the mean mu in bits [9:0], the inverse spread k in
bits [15:10] and the penalty c in bits [23:16]. Bits [31:24] are ignored. The
cell states s0 to s3 are in order of increasing resistance and are Gray-coded as
(upper, lower) bits: s0 = (1,1), s1 = (1,0), s2 = (0,0) and s3 = (0,1).

The builder takes the seven references ref[0] to ref[6] of the codeword's
attempt when it starts. Region 0 lies below ref[0], region r between ref[r-1] and
ref[r], and region 7 above ref[6]. The region centres are::

   x[0] = max(ref[0] - 16, 0)
   x[r] = (ref[r-1] + ref[r]) >> 1          for r = 1 to 6
   x[7] = min(ref[6] + 16, 1023)

For each region r and state s the builder computes::

   d = |x[r] - mu_s|
   t = min((d * k_s) >> 4, 255)
   D = min(((t * t) >> 7) + c_s, 511)

For the lower bit (1 in s0 and s3, 0 in s1 and s2) and the upper bit (1 in s0
and s1, 0 in s2 and s3)::

   diff = min of D over states with the bit at 1 - min of D over states with the bit at 0
   m    = min(|diff| >> 2, 31)
   LLR[r][bit] = -m if diff < 0, else m

A positive LLR means that bit 0 is the more likely value. The table is 96 bits
wide, with LLR[r][bit] at bits (2r + bit) * 6 + 5 down to (2r + bit) * 6, bit 0
being the lower bit.

As an example, take the reset references of attempt 0 (128, 256, ..., 896) and a
bin with means 128, 384, 640 and 896, k = 16 and c = 0 for every state. Region 3
has its centre at x = 448. The distances are 320, 64, 192 and 448, so t is 255,
64, 192 and 255 and D is 508, 32, 288 and 508. The lower bit gets
diff = min(508, 508) - min(32, 288) = 476, so LLR = +31 (a lower bit of 0, as in
s1 and s2). The upper bit gets diff = min(508, 32) - min(288, 508) = -256, so
LLR = -31 (an upper bit of 1, as in s0 and s1).

Mapper
======

Cell i (0 to 15) of a beat holds code bits 2i (lower) and 2i + 1 (upper) of the
beat's block column, and ``sns_cells[3i+2:3i]`` is its region. The mapper puts
LLR[region_i][0] on lane 2i and LLR[region_i][1] on lane 2i + 1, sign-extended to
8 bits, with lane j at bits 8j + 7 down to 8j of its 256-bit output. It has one
register stage.

Decoder arithmetic
==================

The decoder is a layered offset min-sum decoder. All arithmetic below is exact,
and the reference model and the RTL agree bit for bit.

Definitions: ``sat8(v)`` clamps v to -127 to 127, ``mag(q) = min(|q|, 63)``, and
``sign(q)`` is 1 when q < 0. The offset beta is the OFFSET setting (0 to 3,
reset value 1).

For every layer l and check r a codeword keeps min1, min2 (6 bits each), idx (a
column number) and sprod (1 bit). For every edge, that is every layer l, column c
with a circulant and check r, it keeps esign, the sign of that edge's last Q.

The old check message of an edge is zero in iteration 1. In later iterations::

   m     = max((c == idx ? min2 : min1) - beta, 0)
   R_old = (sprod ^ esign) ? -m : m

Layer l takes its columns with a circulant in the order 0 to 35. For each such
column c and each check r::

   Pr[r] = P[c][(r + S[l][c]) mod 32]                       read shifter
   Q[r]  = sat8(Pr[r] - R_old[l][c][r])

The min-finder of each check starts the layer at min1 = min2 = 63, idx = 0 and
sprod = 0, and for each column::

   if mag(Q) < min1:   min2 = min1, min1 = mag(Q), idx = c
   else if mag(Q) < min2: min2 = mag(Q)
   sprod = sprod ^ sign(Q)
   esign[l][c][r] = sign(Q)

Note that a magnitude equal to min1 goes to min2 and leaves idx alone, so idx is
the first column that reached the minimum. After the last column of the layer,
each column is written back::

   m     = max((c == idx ? min2 : min1) - beta, 0)
   R_new = (sprod ^ esign[l][c][r]) ? -m : m
   P[c][(r + S[l][c]) mod 32] = sat8(Q[r] + R_new)          write shifter

The first layer of the first iteration takes P from the mapper (P = LLR) and
gives every one of the 36 columns a slot. The 12 columns without a circulant in
layer 0 (c mod 3 = 1 for c below 32, and column 34) are written back unchanged,
with no rotation, no min-finder update and no check-state write. Without this,
those columns would never reach the posterior RAM, and layer 1 would read
columns 1, 4, 7 and so on before anything had written them. Every later layer
uses only its circulant columns. The slot of a missing column does nothing and
asserts no RAM enable.

Syndrome, stop and outcome
--------------------------

After layer 3 of an iteration, which has every column, P holds the iteration's
final posteriors. The hard decision of a bit is 1 when its posterior is negative.
The syndrome is::

   syn[l][r] = XOR over columns c with a circulant in layer l of hard(P[c][(r + S[l][c]) mod 32])

and the codeword has converged when every syn[l][r] is 0. After iteration i:

* converged: success, with iterations = i,
* otherwise, if i equals ITER_LIMIT: failure,
* otherwise: iteration i + 1.

ITER_LIMIT holds 1 to 10 (a write of 0 is stored as 1 and a write above 10 as
10). On success the partition delivers the 32 decision words with status 0. On
failure with attempt < RETRY_LIMIT it sends a failure notice and no data. On
failure with attempt >= RETRY_LIMIT it delivers the decisions of the last
iteration with status 1 (uncorrectable). Decision word w (0 to 31) holds the
hard decisions of block column w, with bit j = hard(P[w][j]).

Schedule
========

Layer loop
----------

Every layer has 36 slots, slot c being column c, one per cycle. Layers start
every 44 cycles. With t0 the cycle of layer l's first slot, column c moves
through the loop as follows (edges relative to t0 + c for the read side and to
t0 for the write-back side).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - edge
     - read side (column c)
     - write-back side (column 0, column c one cycle per c later)
   * - t0 + c
     - posterior read address captured
     -
   * - t0 + c + 1
     - posterior data registered
     -
   * - t0 + c + 2
     - read shifter output registered
     -
   * - t0 + c + 3
     - Q registered and pushed into the V2C FIFO, min-finder updated
     -
   * - t0 + 38
     -
     - V2C FIFO read of column 0
   * - t0 + 39
     - min-finder final (min1, min2, idx, sprod), R_new ready
     - Q of column 0 registered
   * - t0 + 40
     -
     - P_new = sat8(Q + R_new) registered
   * - t0 + 41
     -
     - write shifter output registered
   * - t0 + 42
     -
     - posterior write address and data registered
   * - t0 + 43
     -
     - posterior write captured by the macro

So column c is read at t0 + c and its new posterior is written at t0 + 43 + c.
Each stage has a full clock cycle, and every macro output goes straight into a
flop. The macro's clock-to-output of 218 ps (about 240 ps with the 10% derating
of the typical-only view, an estimate) leaves about 700 ps for the setup of that
flop and the uncertainty.

Hazards
-------

Layer l + 1 starts at t0 + 44 and reads column c at t0 + 44 + c, one cycle after
layer l wrote it at t0 + 43 + c. Because every layer uses the same column order
and the same 44-cycle spacing, this holds for every column of every pair of
consecutive layers, and across the boundary from layer 3 of one iteration to
layer 0 of the next. A column that layer l lacks is not written by it. The next
layer that reads it then reads the value of an earlier layer, which was written
at least 44 cycles earlier still. Between the read of column c for layer l and
its write-back from layer l, the RAM reads columns c + 1 to 35 of layer l and
columns 0 to c - 1 of layer l + 1, never column c.

In the cycle t0 + 44 + c the posterior RAM reads column c for layer l + 1 and
writes column c + 1 for layer l. The read and write addresses of the 1R1W macro
therefore always differ. Assertions in the RTL check that no posterior word is
read between its read for a layer and its write-back from that layer, and that
no macro is read and written at one address in the same cycle.

First layer of the first iteration
----------------------------------

In iteration 1, layer 0 takes its columns from the mapper and is paced by the
sense beats. It stalls when they stall. Its t0 is defined so that column 35 is
read (leaves the mapper) at t0 + 35. With back-to-back beats column c is read at
t0 + c. With gaps, the earlier columns were read earlier, while the write-back
side still writes column c at t0 + 43 + c, because it starts from the final
min-finder state at t0 + 39. The hazard argument above holds unchanged.

Syndrome check and early stop
-----------------------------

While layer 3 writes back, the sign of each new posterior is rotated into the
check order of all four layers and accumulated. Column 35 of layer 3 is written
at t0 + 78, and the verdict is known at t0 + 80. The next iteration has already
started reading in its slot at t0 + 44. Its posterior and check-state writes all
come from the write-back side, whose first slot is at t0 + 82 (V2C FIFO read)
and whose first posterior write would be at t0 + 87. So on a zero syndrome the
new iteration is cancelled before it changes any posterior or check state, and
the decision read-out starts at t0 + 81. The new iteration's V2C pushes, from
t0 + 47 on, cannot wait for the verdict without a second FIFO. They are dropped
with the cancel, and the FIFO pointers restart with the next codeword, so no
pushed word is ever read. An assertion in the RTL checks that the cancelled
iteration writes no register-file macro from the verdict on.

Iteration length and lanes
--------------------------

An iteration is four layers of 44 cycles, 176 cycles from the start of its first
layer to the start of the next iteration's. This is the requirements' limit of
4 x (36 x 32 / lanes + 8) at 32 lanes.

The parameter LANES exists with only the value 32 supported. With 16 lanes a
block column takes two cycles, so a layer takes 4 x 18 + 8 = 80 cycles and an
iteration 320, above the 176-cycle goal. With 64 lanes the posterior and V2C
words would be 512 bits, which the 64 x 64 macros do not give.

Latency
-------

Cycle 0 is the cycle in which the partition's port register takes the last sense
beat of a codeword that converges in three iterations, with back-to-back beats
and no contention.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - cycles
     - ends at cycle
   * - mapper register, then layer 0 of iteration 1 reads column 35
     - 2
     - 2 (t0 = -33)
   * - rest of iteration 1, iterations 2 and 3, last write of layer 3
       (t0 + 352 + 132 + 78)
     - 527
     - 529
   * - syndrome verdict (t0 + 80 of the last layer 3)
     - 2
     - 531
   * - 32 decision words read, registered and sent out of the partition's
       output register
     - 34
     - 565
   * - spine register, concentrator gearbox, arbiter, host output register
     - 4
     - 569

The partition's part is 565 cycles to the last ``dec_`` word, and the whole path
is 569 cycles to the last host beat, against the goal of 600. A codeword that
needs one or two iterations leaves 352 or 176 cycles earlier (217 and 393
cycles), so the testbench's iteration_cycles figure, the largest latency
difference between codewords that need k + 1 and k iterations, is 176.

Codeword overlap
----------------

The next codeword's table is built while the current one decodes. Its first beat
is taken after the current codeword's verdict, and its beat c is held until
decision word c of the current codeword has been read from the posterior RAM.
So the next codeword's first layer, which overwrites the posterior RAM, never
overwrites a word that has not been read out. If the read-out is held by
``dec_ready``, the sense port is held too.

With back-to-back beats, layer 0 of iteration 1 has t0 two cycles after the
first beat is taken, so the verdict after ten iterations comes at
2 + 9 x 176 + 132 + 80 = 1,798 cycles after it. The next first beat is taken two
cycles later, once decision word 0 has been read. A channel running
ten-iteration codewords back to back therefore takes one every 1,800 cycles,
and a channel at three iterations one every 1,800 - 7 x 176 = 568 cycles.
These figures are for a channel whose read-out meets no other on the host bus.
A read-out that waits for another channel's codeword delays this channel's next
codeword by that wait.

Retry flow
==========

A read attempt a (0 to 3) selects the reference set REF a. When a codeword fails
with attempt < RETRY_LIMIT, the partition raises a failure notice with the tag,
bin and failed attempt. The retry manager takes it and issues one retry request
on the ``rty_`` port with the channel, the tag, attempt + 1 and the channel's
RETRY_SHIFT bit. The media then re-reads the codeword with shifted references
and sends it again with that attempt number. With RETRY_LIMIT at its reset value
of 3, a codeword gets up to three retries, and attempt 3 is delivered with
status 1 if it still fails. With RETRY_LIMIT 0, the first failure is delivered
with status 1 and no request is made. The partition holds its sense port while a
notice waits, so a channel does not start a new codeword until its notice has
been taken.

Memories
========

Each partition has 11 macros, 88 in all.

.. list-table::
   :header-rows: 1
   :widths: 16 20 40 24

   * - instance
     - macro
     - contents
     - use
   * - ``u_post0`` to ``u_post3``
     - fakeregfile_64x64
     - posterior, address = block column (0 to 35), macro m holds lanes 8m to
       8m + 7
     - one 256-bit read and one write per cycle
   * - ``u_v2c0`` to ``u_v2c3``
     - fakeregfile_64x64
     - V2C FIFO of Q words, 64 entries of 256 bits
     - one push and one pop per cycle, at most 37 entries live
   * - ``u_chk0``, ``u_chk1``
     - fakeregfile_128x64
     - check state: 3,424 per-edge signs (107 circulants x 32) and the minima
       of 4 x 32 checks (19 bits each)
     - signs of one column read and written per slot, minima per layer
   * - ``u_mix``
     - fakeram7_256x32
     - mixture words, address 4 x bin + state
     - 4 reads per codeword, and the table writes from AXI

Every macro sits behind its wrapper (``ram_1r1w_64x64``, ``ram_1r1w_128x64``,
``ram_1rw_256x32``), whose macro instance is ``u_macro``. Every macro output goes
straight into a flop. No RAM enable is asserted while a partition is idle,
except the mixture writes that come on the ``cfg_`` bus. A 1R1W macro is never
read and written at one address in the same cycle. Mixture reads from AXI return
0 and leave the RAM disabled. A mixture write waits while the table builder reads
the RAM.

The macros' Liberty views are typical-only, and sign-off derates them by 10%.
Every figure that rests on them (macro path slack, the hold repair of about 950
macro inputs per partition, which need about 60 ps at FF) is an estimate. The
views' own power figures are placeholders, so the flow and sign-off read the
macros through a run-time copy of the Liberty with their internal and leakage
power removed, and sign-off adds the requirements' 1.5 mW per 64 x 64, 1.8 mW
per 128 x 64 and 1.0 mW per 256 x 32 macro. A partition then counts 16.6 mW of
macro power.

Clocks, modes and resets
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 36 14 36

   * - clock
     - source
     - period
     - use
   * - ``clk``
     - port ``clk``
     - 1.0 ns
     - core of both levels, every partition, ``cfg_`` side of the bridge
   * - ``axi_clk``
     - divide by 2 in ``clock_reset`` (a divider flop, then a clock mux cell),
       defined at the mux output
     - 2.0 ns
     - AXI4-Lite logic, forwarded on ``axi_phase``
   * - ``tck``
     - port ``tck``
     - 10.0 ns
     - TAP in every mode, scan shift clock

``axi_clk`` is synchronous to ``clk``, so paths between the two are timed as
ordinary single-cycle paths of the faster edge pair, without exceptions. ``tck``
is asynchronous to both, and every crossing from it goes through ``sync_2ff``.

Modes
-----

The design has three timing modes.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - ``clk`` at 1.0 ns, ``axi_clk`` divided from it, ``tck`` at 10 ns for the TAP
   * - shift
     - 1
     - 1
     - ``tck`` at 10 ns on every register, ``clk`` at 10 ns on the divider alone
   * - capture
     - 1
     - 0
     - as in shift, with the scan muxes passing functional data

In shift and capture ``tck`` replaces ``clk`` and ``axi_clk`` at the top's clock
muxes, and each partition sees ``tck`` on its ``clk`` pin. Capture cannot be
read from func at the top, because the AXI tree then carries ``tck`` without the
divider, and the TAP's registers share the clock of the logic that they feed.
Capture therefore has constraints of its own at both levels. The tester drives
and samples the ports around ``tck``, with 2 ns outside, as in shift. The
divider flop stays on ``clk`` and off the chains, so no capture pattern loads
it, and its output reaches the phase register and the AXI reset hold register
as an asynchronous input, bounded to one test period with no hold check. The
partition's capture timing equals its func timing in hold, because its logic
does not read ``scan_mode``.

Resets
------

The three resets are active low, asserted asynchronously and released through a
``reset_sync`` in their own domain. Logic uses synchronous resets, because the
kit's scan flops have no asynchronous reset. Only the ``reset_sync`` flops, the
TAP's flops (``trst_n``) and the AXI divider's phase flop are reset
asynchronously. A synchronous reset needs clock edges, so every clock gate opens
while its domain's synchronized reset is asserted, and synchronous reset has
priority in every register's enable. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - effect of this reset alone
   * - ``rst_n``
     - Resets every ``clk`` register of the top and the partitions. Settings
       return to their reset values. Codewords in flight, decision streams,
       failure notices, retry requests and host transfers are dropped, and an
       MBIST run is aborted with its status cleared. RAM contents, including the
       mixture tables, are kept but the built tables are not. The AXI divider
       keeps running. The AXI side sees the core reset through a ``sync_2ff``
       and answers a pending settings access once with SLVERR, then answers new
       settings accesses with SLVERR at once until the core reset ends. Because
       the partitions' settings are lost, the AXI side also clears CHAN_ENABLE
       and TABLES_VALID while it sees the core reset, and refuses writes to
       them.
   * - ``rst_axi_n``
     - Resets the ``axi_clk`` registers. CHAN_ENABLE, TABLES_VALID and
       RETRY_SHIFT return to 0, so every channel finishes the codeword it has
       started and takes no new one. The AXI ready and valid outputs are forced
       low combinationally from the AXI reset synchronizer's output, which
       asserts asynchronously. A settings access that has reached the ``cfg_``
       bus completes in the partition, and its response is dropped. The AXI
       reset is released only after 2 ``axi_clk`` edges of the running divider.
   * - ``trst_n``
     - Puts the TAP into Test-Logic-Reset with IDCODE selected, asynchronously.
       The ``clk`` side ignores TAP requests while its ``sync_2ff`` copy of
       ``trst_n`` is asserted. A run already started is not affected.

The divider's phase flop is reset asynchronously only while both ``rst_n`` and
``rst_axi_n`` are asserted, so ``axi_clk`` runs during a reset of either domain
alone and stops while both are asserted.

Minimum reset lengths
---------------------

Each minimum length covers every pipeline, gate and handshake that the reset
must clear while it is asserted.

``rst_n``, 16 ``clk`` cycles. The longest effects, counted in ``clk`` edges from
the fall of ``rst_n`` at the top pin, are:

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - step
     - edges
     - total
   * - top ``reset_sync`` asserts asynchronously
     - 0
     - 0
   * - top reset register (ungated), drives the top's logic
     - 1
     - 1
   * - spine stage reset register (ungated), drives the partition's ``rst_n`` pin
     - 1
     - 2
   * - partition ``reset_sync`` asserts, partition reset pipeline register
     - 1
     - 3
   * - root gate enable register opens the root gate
     - 1
     - 4
   * - first gated edge, every register behind the root and group gates is reset
     - 1
     - 5
   * - AXI side: top reset register seen by ``sync_2ff`` in ``axi_clk``
       (up to 2 edges to the first ``axi_clk`` edge after edge 1, then 2 more)
     - 4
     - 5
   * - AXI side answers a pending settings access (one ``axi_clk`` edge)
     - 2
     - 7

The AXI chain starts from the top reset register at edge 1. The longest chain
is 7 edges. We set the minimum at 16, about twice that, to leave room for one
more pipeline register on the reset's way along the spine, should the layout
need it, with margin to spare. After ``rst_n`` rises, a partition takes
``cfg_req`` and sense beats at most 4 ``clk`` cycles after the rise at its pin.

``rst_axi_n``, 16 ``clk`` cycles (8 ``axi_clk`` cycles). The AXI registers take
their reset within 2 ``axi_clk`` edges (the root gate's enable register, then
the first gated edge), that is 4 ``clk`` cycles. The longer effect is a settings
access already issued on the ``cfg_`` bus. Its ``cfg_ack`` comes at most 8
``clk`` cycles after ``cfg_req`` at the partition pins, plus one spine register
each way and the bridge's capture, 11 cycles. The bridge must still be in reset
when it arrives, so that it is not taken for the answer to the next access. With
2 cycles for the bridge's ``clk`` half to see the AXI reset, that makes 13
cycles, which we round up to 16, a whole number of ``axi_clk`` cycles with
margin.

``trst_n``, 2 ``tck`` cycles (20 ns). The TAP's flops are reset asynchronously
and need no edge. The ``clk`` side's copy must assert and drop a TAP request in
flight, which takes at most 3 ``clk`` edges through ``sync_2ff`` and 1 more, 4 ns.
A test controller times ``trst_n`` in ``tck`` periods, so we give the length as 2
of them. They cover the 4 ns five times and the recovery of the TAP's flops
before the next ``tck`` edge.

Power-up order
--------------

All three resets are held low from power-up until the supplies are stable and
``clk`` runs. While ``rst_n`` and ``rst_axi_n`` are both low, ``axi_clk`` is
stopped. ``rst_n`` must then stay low for at least 16 ``clk`` cycles with ``clk``
running. ``rst_n`` and ``rst_axi_n`` may be released together or in either
order. When they rise together, the divider starts with ``rst_n`` and the AXI
reset synchronizer holds the AXI domain in reset for the first 2 ``axi_clk``
edges of the running divider. The root gate's enable register takes the reset
at the first of them, and every AXI register takes its reset at the second.
``trst_n`` may be released at any time after 2 ``tck`` cycles, or held low with
``tck`` parked for as long as the board needs. Software starts
with the sequence given in the integration notes.

Clock gating
------------

Each partition has a root clock gate (``clock_gate``, an ICGx1 with its test
enable on ``scan_en``) at its clock pin, instantiated in the RTL. A small group
runs on the pin clock: the reset synchronizer and pipeline register, the port
registers of ``sns_valid``, ``cfg_req``, ``cfg_enable`` and ``mbist_en``, which
wake the partition, a flag that holds a settings request until a gated edge has
served it, and the root gate's enable register. The data port registers beside
them (sense, ``cfg_`` and ``mbist_`` fields) load only with their strobes, so
synthesis gives them gates of their own on the pin clock. The root gate is open
while the reset is asserted, while a wake-up input is seen, while a codeword, a
table build, a settings access or an MBIST run is in progress, and while an
output handshake is pending. Behind it, synthesis infers a gate for every
register group that has an enable, and the reset opens those too.

The enable register adds a cycle each way. A wake-up input presented after
rising edge n is taken by its pin register at edge n + 1 and by the enable
register at edge n + 2, so the first gated edge is n + 3. When the work ends,
the gate passes at most 2 more edges after the edge that takes the last
decision word or failure notice, the edge that raises ``cfg_ack``, or the edge
at which the pin register takes ``mbist_en`` at 0, and the macro enables are
at 0 by the last of them. While the gate is closed no macro pin sees a clock
edge.

The top has one root gate on ``clk`` and one on ``axi_clk``, each with its own
enable register, opened by the domain's reset or by activity. Its ungated
group holds the reset synchronizers and their pipeline register, the divider,
the synchronizers, and in each spine stage the partition's reset register and
the activity flop that wakes the root gate. The target is at least 90% of all
flops behind a gate. The partition's first synthesis left 95 of its 6,509
flops without a gate, so 98.5% are gated (run record "Placement on the
revised decoder RTL").

Test
====

Scan
----

The design is full scan. Each partition has 4 chains (``scan_in[3:0]``,
``scan_out[3:0]``) and the top 16. Each top chain runs through two partition
chains and a share of the top's own flops, and the chain lengths are within 10%
of each other. The flops that are reset asynchronously (the ``reset_sync``
flops, the TAP and the divider's phase flop) stay off the chains, and no chain
ends on the first stage of a synchronizer. The chains are stitched after
synthesis by placement order, so ``scan_out`` is tied to 0 in the RTL. Shift
runs at 100 MHz on ``tck``, with every clock gate opened by ``scan_en``.

MBIST
-----

The MBIST controller runs March C- on all 88 macros at once over each
partition's ``mbist_`` bus: write 0 to every address, then (read 0, write 1) and
(read 1, write 0) up the addresses, (read 0, write 1) and (read 1, write 0) down
the addresses, and a final read of 0. Each operation is one bus cycle over 256
addresses, and a macro ignores the addresses at or above its depth. A run is
10 x 256 = 2,560 operations. Before them the controller watches the channels for
8 cycles, and after them it repeats the last read for 10 cycles, so that every
compare has come back through the partition (4 cycles) and the spine. A run
takes about 2.6 us.

A run starts from an AXI write of MBIST_CTRL or from the TAP instruction
MBIST_START, and only when every channel is disabled and idle for the whole
8-cycle check, which also catches a codeword taken just before its channel was
disabled. Otherwise the start is refused and flagged. While it runs, each
partition holds its decoder idle and gives its RAMs to the test. At the end,
MBIST_FAIL holds one fail bit per partition and the pass bit is set when none is
set. RAM contents are undefined after a run, and every run clears TABLES_VALID, so
software must reload the mixture tables before it enables a channel again. The
MBIST netlist simulation runs this sequence on the final netlist with the macro
models.

Spare cells
===========

The base layers of both levels hold spare cells, so that a fault found after
tape-out can be fixed by changing metal and vias alone. The spares are laid out
in clusters. A cluster holds the cells below in the flavour of the logic around
it, with one TIELO that feeds every spare input (the flops' clock, D, SE and SI
included) and every output left open. Flops and the clock gate stay RVT, as the
design's own do.

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - used for
   * - INVx2
     - 2
     - an inverted term, a delay on a hold path
   * - BUFx4
     - 2
     - a buffer on a long net
   * - NAND2x1, NOR2x1
     - 2 each
     - a gate in a decode, a masked term
   * - AOI22x1, OAI22x1
     - 1 each
     - a two-way select
   * - XOR2x1, XNOR2x1
     - 1 each
     - a parity or compare bit
   * - SDFHx1 (scan flop)
     - 2
     - a sticky bit, a register field, a pipeline stage
   * - TIELOx1
     - 1
     - the cluster's tie net
   * - ICGx1
     - 1 in every fourth cluster
     - a gated clock for a new register field

The clusters beside the TAP and beside the reset synchronizers hold a
DFFASRHQNx1 in place of one scan flop, with its set and reset held high by a
TIEHIx1. ASAP7's scan flops have no asynchronous reset, so a fix in the TAP, or
one that the power-up reset must clear, needs this flop. A fix in the TAP built
from a scan flop would keep its power-up value while ``trst_n`` is low and TCK is
parked. If that bit were the MBIST start request, MBIST would start once
``rst_n`` rises.

Placement
---------

A partition has 28 clusters on a 4 x 7 grid over the logic between the memory
columns (74 x 154 um), so that every free site lies within 15 um of a cluster's
centre in a straight line (the grid's half diagonal is 14.4 um). The cluster
nearest the reset synchronizer is the asynchronous kind. The top has one
cluster at the centre of each spine unit's cells (register block, retry
manager, MBIST controller, TAP, clock and reset block and each channel's
decision pipeline) and two for the concentrator, which holds most of the top's
cells. These 15 leave the spine's east end and the strips beside the keep-out
uncovered, so the flow adds a cluster at the point of the spine's rows that
lies farthest from any cluster until every point is within 55 um. Three are
added, which gives 18 clusters and puts every free site of the spine within
60 um of a cluster. No cluster stands in the monitor keep-out, the edge strips
or a memory's halo.

The flow creates the clusters right after global placement and fixes them
before the repairs and legalization, so that the logic settles around them and
no cluster is crowded out. The placement script finds the memory columns, the
spine's rows, the keep-out and the halos from the database. Where the grid
point falls on a tap, a memory halo or the keep-out, the cluster moves to the
nearest legal place. A cluster takes about 2.2 um2, so the spares raise the
partition's utilization at placement from 53.7% to 54.1% in the same outline.
Tied spares don't switch, and their leakage is in the power figures.

The gates, tie cells and tie nets of a cluster are dont_touch, so the repairs
never size, buffer or remove them. Flops and the clock gate are not, because
the clock tree builder stops on a dont_touch flop.

Names and the spare rule
------------------------

Every spare is named ``spare_<cluster>_<cell><n>`` in the level's own module
(at the top, outside the partitions), for example ``spare_c07_nand1`` or
``spare_c00_aflop0``. The cluster's tie nets are ``spare_<cluster>_tie_lo`` and
``spare_<cluster>_tie_hi``. Each placement writes a spare map (instance, cell,
position and cluster), which is part of the hand-off views.

A flop or clock gate is a spare while its clock pin is on a net driven by a tie
cell. A gate is a spare while every input is. The flow's constraint gate after
placement (no unclocked register pin), the floorplan check's chain count, the
scan shift trace, the clock gating share and the leakage report all use this
rule, never the name. Every other flop must be clocked and on a scan chain. A
spare flop that a fix takes into use is therefore no longer a spare, and it
must be stitched into a chain (SI from a chain neighbour, SE on ``scan_en``) or
the scan and floorplan checks fail.

Metal-only fixes
----------------

A fix is an edit list applied to the released routed design by the ECO stage.
An edit connects a spare pin to a net, disconnects a pin, ties a pin back to its
cluster's tie net, or stitches a used spare flop into a chain after a given flop.
The stage moves no cell and routes only the nets that the list touches. The
router also moves neighbouring wires and clock trunks in an incremental route,
so every other net is held as special wiring while the changed nets are routed,
and their wiring is then spliced into the patched design.

The edit list is a text file with one edit a line, and ``#`` starts a comment.

.. list-table::
   :header-rows: 1

   * - edit
     - effect
   * - ``connect INSTANCE/PIN NET``
     - the pin leaves its net and joins ``NET``, which is created if it does not exist
   * - ``disconnect INSTANCE/PIN``
     - the pin is left open
   * - ``tie INSTANCE/PIN``
     - a spare's pin goes back to its cluster's ``spare_<cluster>_tie_lo``
   * - ``stitch FLOP AFTER``
     - ``FLOP`` joins the scan chain behind ``AFTER``: its SI takes ``AFTER``'s
       output, the next flop's SI (or the hold or scan_out buffer ahead of it)
       takes ``FLOP``'s QN, and its SE joins the scan enable net of ``AFTER``
   * - ``reroute NET``
     - the net is routed again, its pins unchanged

A net counts as changed when it gains or loses a pin, so a tie net that gives up
a spare's input is rerouted too, and a net left with no pin is removed. For
example, two spare inverters put in series into one net change four nets: that
net, the two new nets behind the inverters and the cluster's tie net.

The fix is signed off with its own configuration, with the level's limits, a
frozen comparison against the released routed design (base layers, placement,
pins, pin order, outline and clock tree) and a goal that holds the number of
rerouted nets to the edit list's. Flat timing at SS and FF in every mode is part
of its checks, because a metal change has few buffers to mend hold. An RTL or
testbench change that goes with a fix is kept as a patch in ``eco/``, which make
applies to a copy, so that the released design still rebuilds from its own
sources.

Read-only write ECO (release 1.4)
---------------------------------

Release 1.4 answers a full-strobe write to ID, CHAN_BUSY, MBIST_FAIL, CHAN_COUNT
0 to 7 or RETRY_COUNT with SLVERR (interface specification, section Register
map). In ``axi_regs`` this is one more term of ``write_error`` in the top's own
space, so it reaches only the write response. ``write_done`` already ends such a
write at its decode and the execution state machine never leaves IDLE for it, so
the registers, the bridge and ``cfg_`` see what they saw in release 1.3.

The base layers of release 1.3 stay as they were, so the change is made in
metal and vias alone with spare gates of the register block's own cluster
``c00``. At both grades an XNOR2 compares index bits 2 and 0, and AOI22 and
OAI22 gates form the read-only index set from nets of the read mux's address
decode with ``address[15]`` low. At 2,000 MT/s a NOR2 merges the set with
``write_error`` and drives the inverted ``write_error`` input of the strobe
check (four gates, 13 nets, four of them new). At 2,133 MT/s that input lies on
the ``bvalid_q`` path, which had no slack for a gate, so the term, qualified by
``do_write``, is ORed into the held-response input of ``bresp_q[1]``'s OA21 with
two NAND2s and an inverter (six gates, 14 nets, six of them new). At both
grades the term enters ahead of the synchronous AXI reset that feeds
``bresp_q[1]``, and only when ``write_done`` is high (design review F1). No cell
is added, removed, resized or moved, no flop is used, and
the clock tree, the scan chains and the partitions are unchanged. The RTL and
bench patches, the edit lists and their derivation are kept in
``eco/ro_write/``. The ECO was made on the tops of the 1.3 candidate. The present
tops, laid out again for the MBIST status order, do not carry it, and its files
run at commit f08452a, outside the build.

Floorplan
=========

Partition
---------

The first estimate of the partition is 92 x 152 um, placed R0 with its sense
edge north and its spine edge south. The posterior RAMs and one check RAM stand
in a column on the west edge with their pins facing east (4 x 28 + 33.6 = 145.6
um of the 152 um height). The V2C RAMs and the other check RAM form the same
column on the east edge, pins facing west. The mixture RAM stands upright at the
north edge, midway between the columns, with its pins facing west towards the
table builder and the mapper. Turned on its side, its M4 pins would lie on no
M4 track and the router could not reach them. The flow derives the outline from the synthesized
area at 54% utilization, with the memory columns setting the least height. The
logic fills the space between the columns, with the table builder and mapper
at the north, the shifters and min-sum in the middle, and the scheduler and port
registers at the south. The sense pins lie on the north edge. Every other pin lies on the south
edge within its west 40%, so that the partitions in front of the keep-out reach
past it. Signals route on M1 to M6, and the supply pins are the partition's M6
straps.

Top
---

The top is about 420 x 392 um. The partitions stand in two rows of four, the
north row (``u_chan0`` to ``u_chan3``) placed R0 and the south row (``u_chan4``
to ``u_chan7``) placed MX, so every partition's sense pins face the die edge and
its other pins face the spine. The width is 4 x 92 um of partitions, 3 plain
channels of 12 um and an 8 um margin at each side (368 + 36 + 16 = 420). The
height is 2 x 152 um of partitions, an 80 um spine and a 4 um margin at the
north and south edges (304 + 80 + 8 = 392).

The sense ports of channels 0 to 3 sit on the north edge and those of 4 to 7 on
the south edge, each in front of its partition. The host bus, AXI4-Lite, retry
requests, ``clk`` and the resets sit on the west edge within the spine's
height, and the test ports on the east edge. The spine holds the register block,
retry manager, concentrator output stage and clock root at its west end, the
MBIST controller and TAP east of them, and each partition's decision pipeline
register near that partition.

The monitor keep-out is 40 x 40 um on the spine's centre line, its centre 60 um
east of the die's centre, at (270, 196) um. It carries a placement blockage and
routing blockages on M1 to M7. With an 80 um spine a 20 um strip stays free on
each side of it for the concentrator's buses, the clock trunk and the M7
straps that route around it. The top routes signals on M1 to M7 and joins the
partitions' M6 straps with M7. Power comes down an M8 and M9 mesh from bumps on
a 50 um grid centred on the die, VDD and VSS alternating, 8 x 7 bumps at 420 x
392 um. The built top is 432.86 x 400.41 um (section Area) and holds 8 x 8 bumps.
Its mesh has 1.6 um straps at a 5 um pitch, since the first planned pitch of
10 um dropped 2.1% at the western partitions against the top's share of 1.6% at
the time (run record "Top run 10").

Budgets
=======

Area
----

26,000 cells at about 0.17 um2 give 4,400 um2 of standard cells per partition,
and the 11 macros take 2,790 um2 (8 x 234.1 + 2 x 280.9 + 351.1). At 54%
utilization that needs a core of about 13,300 um2, which the 92 x 152 um
outline (13,984 um2 with its edge margins) gives. The first synthesis of the
partition gave 29,428 cells in about 4,350 um2, close to the estimated area with
smaller cells, and the flow derived a core of 93.9 x 155.5 um from it (run
record "First placement of the channel partition").

At RTL freeze the partition synthesizes to 26,988 cells (6,519 flip-flops) in
6,928.9 um2, of which 2,785.6 um2 are the 11 macros and about 4,143 um2 standard
cells (run record "Rows between the stacked memories"). A core of 93.15 x 153.9 um
gives 54% utilization at placement, so the partition's outline is 95.31 x
156.06 um with its edge margins. With channels of 11.8 um and the 80 um spine, the
top's outline follows as 432.86 x 400.41 um. The top's own logic synthesizes to
12,974 cells and takes about 2,855 um2 of the spine's rows after placement, so the
spine is set by routing and the keep-out, not by area.

Timing
------

Every partition port is registered inside the partition, so each path between
the levels gets one whole cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - interface
     - outside the level
     - inside the level
     - clock
   * - sense inputs at the top
     - 400 ps
     - 100 ps to the partition pin, then the partition's 500 ps
     - ``clk``
   * - sense inputs at the partition
     - 500 ps
     - 500 ps
     - ``clk``
   * - partition spine-side ports
     - 550 ps
     - 450 ps
     - ``clk``
   * - host bus outputs
     - 550 ps
     - 450 ps
     - ``clk``
   * - AXI4-Lite ports
     - 900 ps
     - 1,100 ps
     - ``axi_clk``
   * - retry request ports
     - 500 ps
     - 500 ps
     - ``clk``

The partition's 500 ps on sense inputs leaves the top 100 ps for its port buffer
and the wire to the partition pin. Minimum delays are 0, so the sense inputs
need a hold delay equal to the partition's clock insertion. The AXI ports are
timed against ``axi_clk``, whose phase is forwarded on ``axi_phase``. Setup
uncertainty is 30 ps and hold uncertainty 10 ps at every level.

IR drop
-------

The limit is 3% per rail at 1.25 times full-load power, which is 2.4% at the
full-load power that sign-off computes over the workload's full-load phase. The
drops of the two levels add. The first split gave the top 1.6% (bumps to the
partition pins) and each partition 0.8% (its pins to its cells). The partition's
grid measured 0.29%, so the split is now 1.8% for the top and 0.6% for each
partition. Each partition is judged at its own full-load power, with the
requirements' macro powers in place of the views' placeholders.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured at full load (run 09, run top 12)
   * - top, bumps to partition pins
     - 1.8%
     - 1.27% VDD, 1.57% VSS
   * - partition, pins to cells
     - 0.6%
     - 0.29% VDD, 0.29% VSS
   * - together
     - 2.4%
     - 1.86%

Power
-----

At SS and 100 C an SLVT cell leaks about 154 nW, an LVT cell 24 nW and an RVT cell
3.5 nW (the plan's estimate from the kit's views), and a clock gate saves no
leakage. At the allowed 32% SLVT with the rest LVT, the 223,000 cells would leak
about 15 mW. The plan set this against an estimated full-load standard-cell power
of about 150 mW, but the released layouts measure 80.41 mW at full load and
5.43 mW idle, 2.25 mW of it leakage (power report, section Figures). Leakage
counts in both phases, so 15% of full load leaves room for only about 7.8 mW of
added leakage at 1.0 GHz, since (5.43 + 7.8) / (80.41 + 7.8) = 15%. So SLVT is
used only on the layer loop's critical paths, cells with slack are moved to RVT
after routing, and the idle ratio is checked from the first layout on. Section
Speed grades gives the same budget at 1,066.7 MHz.

The two-channel ratio follows from the idle floor. If idle is about 10% of full
load and each decoding channel adds an eighth of the rest, two channels give
10 + 2 x 90 / 8 = 32.5%, within the 40% limit. Both ratios are measured on the
sustained workload of the top testbench, which runs a full-load phase of all
eight channels decoding worst-case codewords to the iteration limit, an idle
phase and a two-channel phase.

Speed grades
============

The block is built in two speed grades from the same commit and the same RTL.
Everything above describes the 2,000 MT/s grade, whose core clock runs at
1.0 GHz. The 2,133 MT/s grade runs the core clock at 1,066.7 MHz (937.5 ps),
again half the channel's transfer rate. ``make`` builds the 2,000 MT/s grade in
``build/channel`` and ``build/top``, and ``make GRADE=2133`` builds the faster
grade in ``build/channel_2133`` and ``build/top_2133`` and leaves the other one
as it is.

What the grades share
---------------------

The grades differ in timing only. They have the same RTL, testbenches, function
and cycle counts, so an iteration still takes 176 cycles and a codeword still
leaves within 600 cycles (569 at plan). The port budgets of section Timing are
kept in picoseconds, not as shares of the period. So are the setup and hold
uncertainty (30 and 10 ps), and the grades also share the 5% OCV derate, the
corners, the routing layers, the keep-out, the IR drop shares and the targets on
SLVT share, clock gating, idle and two-channel power, utilization and channel
width. Both levels keep their outlines and every signal pin, with the same name,
layer, shape and position, so the faster grade drops into the same chip
floorplan.

Because the budgets outside each level stay as they are, the time left inside
shrinks by the full 62.5 ps:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 18 16

   * - interface
     - outside the level
     - inside at 1.0 ns
     - inside at 937.5 ps
     - clock
   * - sense inputs at the top
     - 400 ps
     - 100 ps, then the partition's 500 ps
     - 100 ps, then the partition's 437.5 ps
     - ``clk``
   * - sense inputs at the partition
     - 500 ps
     - 500 ps
     - 437.5 ps
     - ``clk``
   * - partition spine-side ports
     - 550 ps
     - 450 ps
     - 387.5 ps
     - ``clk``
   * - host bus outputs
     - 550 ps
     - 450 ps
     - 387.5 ps
     - ``clk``
   * - AXI4-Lite ports
     - 900 ps
     - 1,100 ps
     - 975 ps
     - ``axi_clk``
   * - retry request ports
     - 500 ps
     - 500 ps
     - 437.5 ps
     - ``clk``

What the grades change
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - 2,000 MT/s
     - 2,133 MT/s
   * - ``clk``
     - 1.0 ns (1.0 GHz)
     - 937.5 ps (1,066.7 MHz)
   * - ``axi_clk``, ``clk`` divided by 2
     - 2.0 ns (500 MHz)
     - 1.875 ns (533.3 MHz)
   * - ``tck``, scan shift and capture
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)
   * - bounds of one core period (the partition's ``rst_n`` input, the crossings
       between ``tck`` and the core clocks at the top in func)
     - 1,000 ps
     - 937.5 ps
   * - constraints of func, shift and capture
     - ``constraints/ldpc_channel.sdc``, ``constraints/sardoal_ldpc.sdc`` and
       their ``_shift`` and ``_capture`` files
     - ``constraints/ldpc_channel_2133.sdc``, ``constraints/sardoal_ldpc_2133.sdc``
       and their ``_shift`` and ``_capture`` files
   * - sign-off configurations
     - ``signoff/ldpc_channel.toml``, ``signoff/sardoal_ldpc.toml``
     - ``signoff/ldpc_channel_2133.toml``, ``signoff/sardoal_ldpc_2133.toml``
   * - memory power per 64 x 64, 128 x 64 and 256 x 32 macro
     - 1.5, 1.8 and 1.0 mW, 16.6 mW a partition
     - 1.6, 1.92 and 1.067 mW, 17.707 mW a partition
   * - testbench clock of the power workload
     - 1.0 ns
     - 0.9375 ns (``+period_ns=0.9375``)

Every other budget and exception of the grade's constraints is the 2,000 MT/s
one. The 800 ps bound on the top's reset ports and the one test period on the
divider's path in capture are not core periods and stay as they are. The grade's
top configuration reads the grade's own partition sign-off run. The memories'
power is specified at 1.0 GHz and scales with the clock.

The grade's layouts come from the same flow scripts with four differences, and
the 2,000 MT/s layouts rebuilt from those scripts are byte for byte as before
(partition at commit b9b9045, top at commit 6e185d7, and both again in the clean
clone of release 1.2):

* The floorplans of both levels lay every signal pin where the 2,000 MT/s
  floorplans have it (231 partition pins and 972 top pins), and the partition's
  core and memories stand where they stand there.
* At the top, a port buffer that lands inside a unit's placement region joins
  that region. Without this, legalization in the grade's first placement moved
  79 port buffers of the west ports and 58 repair buffers into the edge strips,
  up to 265 um from their pins, and the host bus missed by 678 ps.
* The top's shift ECO passes also time func at their own corner, and a last
  func pass at SS follows them. The shift pass at SS had put hold buffers on the
  ``host_ready`` cone that it could not see as a func setup loss, and sign-off
  read -38.7 ps at func SS.
* The top's ECO passes keep 20 ps of setup in hand, where the 2,000 MT/s grade
  keeps 5 ps. The flat timing of the whole design counts the host bus budget
  from a register that may sit in a partition, and read -0.0 ps with 5 ps.

The grade needed no RTL change. The figures below are sign-off's on the grade's
final layouts (run record "Grade 2133, run g02 and top g02: sign-off at 937.5 ps"):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - partition, 1.0 ns (run 12)
     - partition, 937.5 ps (g02)
     - top, 1.0 ns (top 16)
     - top, 937.5 ps (top g02)
   * - setup slack, SS
     - +31.1 ps
     - +13.5 ps
     - +42.2 ps
     - +26.8 ps
   * - hold slack, FF
     - +8.0 ps
     - +8.2 ps
     - +8.0 ps
     - +5.3 ps
   * - SLVT share of the cells
     - 4.4%
     - 4.4%
     - 6.9%
     - 5.3%
   * - clock insertion
     - 264 ps
     - 281 ps
     - 859 ps
     - 718 ps

The SLVT shares count the routed netlists' cells without taps and fillers, and
the top's figure is its own cells only. Synthesis at 937.5 ps and the repair at
the new period resized the layer loop's and the table builder's cones and moved
them to a lower threshold voltage where they missed, so both levels stay far
below the cap of 32%.

Threshold-voltage swaps and idle power
--------------------------------------

The idle limit, not the 32% cap, bounds how many cells may move to a lower
threshold voltage, because every swap adds leakage that counts in the idle phase
as much as at full load. We start from the released layouts' standard-cell power
in the top testbench (power report, section Figures) and scale its dynamic part
to 1,066.7 MHz, leaving the leakage as it is:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - phase
     - at 1.0 GHz
     - of which leakage
     - at 1,066.7 MHz
   * - full load
     - 80.41 mW
     - 1.87 mW
     - about 85.7 mW
   * - idle
     - 5.43 mW
     - 2.25 mW
     - about 5.6 mW

Added leakage x counts in both phases, and (5.6 + x) / (85.7 + x) reaches 15%
at x = 8.5 mW. So the swaps of the whole die may add about 8.5 mW of leakage at
SS, which is about 1 mW per partition, and the hold cells that the repair adds
count against the same budget. The idle and two-channel ratios of the grade and
its leakage by threshold voltage are measured on the grade's final layouts with
the testbench clock at 0.9375 ns (``make GRADE=2133 check-power``) and gathered
by ``make GRADE=2133 power-report`` into the power report. The grade's final
layouts add 0.25 mW of SS leakage over the die (power report, section Speed
grade 2133), far inside this budget.

Clock insertion at the partition pins
-------------------------------------

The partitions' pins lead their registers by the partition's own clock
insertion, and the port budgets of both levels were split from the registers'
mean clock arrival on that basis. The sense inputs have a minimum delay of 0, so
they need a hold delay equal to that insertion, which the top places as hold
cells in its edge strips in front of each partition. A partition that took this
delay itself would need about 120 to 150 ps of hold delay at FF in its sense
paths, which is about 220 to 270 ps at SS, and its sense inputs would then miss
setup by about 100 to 150 ps. Every port budget would also have to be derived
again.

The whole design's flat timing counts the sense inputs' minimum delay from the
register nearest the mean clock arrival of all registers, nearly all of them
inside the partitions, and sign-off of the top from the top's own registers. The
two can be some ps apart at each corner. The top's ECO therefore pads each sense
input until it keeps 18 ps of hold at FF and 26 ps at SS over the earlier of the
two references, the flat one estimated from each partition's clock pin arrival
and the mean register latency behind it. The margins cover what the partitions'
timing views read better than flat timing at a sense pin (run record "Sense
input hold against the flat reference").

The grade therefore keeps the partition pins, their lead and the sense hold
cells in the top's edge strips as released. A shallower clock tree at the top
may shorten only the trunk above the partitions' roots. In top g01 the top's
insertion came out at 718 ps against 859 ps in the released top, with the same
tree settings, and the partitions' pins are those of the 2,000 MT/s grade
(``make GRADE=2133 check-dropin``).

The layer loop
--------------

The layer loop has no spare cycle. A layer reads its last column at t0 + 35,
writes its first column back at t0 + 43, and the next layer reads at t0 + 44,
so four layers take 4 x 44 = 176 cycles, exactly the iteration limit. One more
register in the loop would make a layer 45 cycles and an iteration 180. The
loop's time at 937.5 ps must therefore come from physical means, such as
threshold voltage, sizing and placement of its cones. An RTL change inside the
loop must keep its cycles, for example decoding the column one cycle earlier
from the static schedule. A new pipeline stage may go only outside the loop,
where the latency has room (569 of 600 cycles).

Both grades are built from one RTL, so any RTL change also voids the 2,000 MT/s
layouts, which must then be built and signed off again from the same RTL. An RTL
change for timing therefore needs a timing report that shows that physical means
cannot close the path.
