=================
Integration notes
=================

Sardoal-LDPC is delivered as one hard block, ``sardoal_ldpc``, with eight
placements of the channel partition ``ldpc_channel`` and the shared top logic.
These notes give what software does after a reset, around an MBIST run and to
bring the channels up. The block's views, floorplan, pins, power, clocks, reset
lengths, port budgets and test access are given in the hand-off to chip
integration, the ports and registers in the interface specification.

Resets
======

A reset of one domain alone is allowed. A core reset drops every codeword in
flight and returns the partitions' settings to their reset values. The first
beat taken after the reset is beat 0 of a codeword, so the media sends a cut
codeword again from its first beat. It also
clears CHAN_ENABLE and TABLES_VALID, so software reloads the settings and
enables the channels again with the sequence below. A host codeword cut by it
arrives without ``host_last`` and must be discarded by the buffer manager. An
AXI reset alone clears CHAN_ENABLE, TABLES_VALID and RETRY_SHIFT, and lets the
channels finish their current codewords.

MBIST
=====

MBIST runs March C- on all 88 macros, about 2.6 us at 1.0 GHz. It is started
from AXI or from the TAP, and only when every channel is disabled and idle.

1. Write 0 to CHAN_ENABLE and wait until CHAN_BUSY reads 0.
2. Write 1 to MBIST_CTRL, or shift 1 into the MBIST_START register from the TAP.
3. Poll MBIST_CTRL (or MBIST_STATUS on the TAP) until running is 0. If refused
   is then 1, a channel was still enabled or busy and no run took place.
4. Otherwise done is 1. Read pass and MBIST_FAIL (one bit per partition).
5. Reload every channel's tables and settings before enabling it again. The RAM
   contents are undefined after a run, and the run has cleared TABLES_VALID.

Software sequence
=================

After reset, or after an MBIST run, for each channel k:

1. Write the settings words of channel k at 0x8000 + 0x1000k: OFFSET,
   ITER_LIMIT, RETRY_LIMIT and the 28 reference words.
2. Write the 256 mixture words (MIX, settings words 0x100 to 0x1FF).
3. Set bit k of TABLES_VALID.
4. Set bit k of RETRY_SHIFT if the media wants its shift flag on that channel.
5. Set bit k of CHAN_ENABLE.

The media controller then sends reads on ``sns<k>_``, and answers each retry
request with a re-read of the same tag at the requested attempt. The media must
take a retry request without waiting for any sense transfer. Settings may be
changed while a channel runs, and apply from the next codeword. To reload the
tables of a running channel, clear its CHAN_ENABLE bit first, wait until its
CHAN_BUSY bit is 0, reload, and enable it again.

Writes to read-only registers
=============================

From release 1.4, a full-strobe write to ID, CHAN_BUSY, MBIST_FAIL, CHAN_COUNT k
or RETRY_COUNT is answered SLVERR. Earlier releases answer OKAY. In both the
write changes nothing, so a driver that writes only to the RW registers, to
MBIST_CTRL and to the settings space sees no difference. A driver that treats
SLVERR as fatal should be checked for writes to these addresses, for example a
clear of a counter by writing to it, which never had an effect. Reads, writes
to unmapped addresses (OKAY) and partial-strobe writes (SLVERR) answer as
before. A driver can tell the releases apart by writing to ID and reading the
response.

Speed grade 2133
================

The block is also built for 2,133 MT/s channels, with ``clk`` at 937.5 ps
(1,066.7 MHz) and ``axi_clk`` divided from it at 1.875 ns (533.3 MHz). ``tck``
stays at up to 100 MHz. Software sees no difference between the grades. The
registers, the sequences above and every reset length in ``clk`` cycles are the
same, and an MBIST run takes about 2.4 us instead of 2.6 us.

For the chip, the grade keeps the outline, the partitions' placement and every
pin of the 2,000 MT/s grade, on the same layers and at the same positions, so
either grade fits the same chip floorplan (``make GRADE=2133 check-dropin``).
Its port budgets are the same in picoseconds. ``make GRADE=2133 views`` writes
its views into ``build/views_2133/``, and its sign-off configurations are
``signoff/ldpc_channel_2133.toml`` and ``signoff/sardoal_ldpc_2133.toml``, while
``signoff/ldpc_channel.toml`` and ``signoff/sardoal_ldpc.toml`` belong to the
2,000 MT/s grade. The hand-off to chip integration gives the grade's views,
clocks, budgets and status (section Speed grade 2133).
