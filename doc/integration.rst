=================
Integration notes
=================

Sardoal-LDPC is delivered as one hard block, ``sardoal_ldpc``, 432.86 x
400.41 um in ASAP7. It contains eight placements of the channel partition
``ldpc_channel`` and the shared top logic, 88 SRAM macros in all. These notes
give what chip integration needs to place, connect, time, test and start the
block. The ports and registers are specified in the interface specification,
and the design in the specification.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - contents
   * - RTL
     - SystemVerilog of both levels, with the memory, clock gate and
       synchronizer wrappers. Macro models are for simulation only.
   * - netlist
     - Gate-level Verilog of the routed top, with the partitions as separate
       modules and the scan chains stitched
   * - GDS
     - merged layout of the top with its partitions
   * - LEF
     - abstract of the top: outline, pins, M1 to M7 obstructions, M8 and M9
       power pins
   * - Liberty
     - timing views of the top at SS, TT and FF
   * - SPEF
     - parasitics of the top and of each partition, per corner
   * - SDC
     - functional and shift-mode constraints of both levels, and the
       partitions' own exceptions for a flat read of the top
       (``sardoal_ldpc_flat.sdc``)

``make views`` writes the netlist, GDS, LEF, Liberty, SPEF and SDC of the top to
``build/views/sardoal_ldpc/`` and those of the partition to
``build/views/ldpc_channel/``. The top's Liberty views are written from its
routed layout with extracted wires, one corner in each session. They model the
ports only and leave out exceptions given with ``-through`` or ``-to``. A flat
read of the top with the partitions' netlists and parasitics needs the top's SDC
of the mode and ``sardoal_ldpc_flat.sdc``, which keeps the partitions' reset
release free of a removal check, as their own constraints do.

The macros are the kit's fakeregfile_64x64, fakeregfile_128x64 and
fakeram7_256x32, read from the kit's own views. Their Liberty views are
typical-only, so every timing figure that passes through a macro is an
estimate. The views' power figures are placeholders. Our power figures replace
them with 1.5 mW per 64 x 64, 1.8 mW per 128 x 64 and 1.0 mW per 256 x 32 macro,
16.6 mW per partition.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - clock
     - period
     - source and notes
   * - ``clk``
     - 1.0 ns
     - From the chip's clock generator, at the west edge. It must run while
       ``rst_n`` is asserted, because the block's registers reset
       synchronously.
   * - ``axi_clk``
     - 2.0 ns
     - Made inside the block by dividing ``clk`` by 2, and driven out on
       ``axi_phase``. The AXI4-Lite master must sample and drive on the rising
       edge of ``axi_phase``. It stops while ``rst_n`` and ``rst_axi_n`` are
       both asserted.
   * - ``tck``
     - 10.0 ns
     - From the board's test controller, asynchronous to ``clk``. In shift
       mode it clocks every register of the block. It may be parked.

Resets
======

The three resets are active low and may be asserted at any time, without a
clock. Their minimum lengths are 16 ``clk`` cycles for ``rst_n`` and
``rst_axi_n``, and 2 ``tck`` cycles for ``trst_n``.

At power-up, hold all three low until the supplies are stable and ``clk`` runs,
then keep ``rst_n`` low for at least 16 more ``clk`` cycles. ``rst_n`` and
``rst_axi_n`` may then be released together or in either order. ``trst_n``
may stay low, with ``tck`` parked, for as long as the test port is unused.

A reset of one domain alone is allowed. A core reset drops every codeword in
flight and returns the partitions' settings to their reset values. It also
clears CHAN_ENABLE and TABLES_VALID, so software reloads the settings and
enables the channels again with the sequence below. A host codeword cut by it
arrives without ``host_last`` and must be discarded by the buffer manager. An
AXI reset alone clears CHAN_ENABLE, TABLES_VALID and RETRY_SHIFT, and lets the
channels finish their current codewords.

Power
=====

The block has one supply, VDD, and its ground, VSS. Power enters from bumps on a
50 um grid centred on the block, VDD and VSS alternating (8 x 8 bumps), onto an
M8 and M9 mesh of 1.6 um straps at a 5 um pitch. M7 straps join the mesh to
each partition's M6 straps. The chip's bump array must line up with the block's
M9 power pins. The block keeps its static IR drop within 2.4% at full-load power
(3% at 1.25 times that), 1.6% from the bumps to the partition pins and 0.8%
inside a partition.

Pins and keep-out
=================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - pins
   * - north
     - sense ports of channels 0 to 3, each in front of its partition
   * - south
     - sense ports of channels 4 to 7, each in front of its partition
   * - west
     - host bus, AXI4-Lite, ``axi_phase``, retry requests, ``clk`` and the
       resets, within the spine's height (y from 156 to 236 um)
   * - east
     - test access port, ``scan_mode``, ``scan_en`` and the scan chains

The sense ports are budgeted for a PHY next to the block (400 ps outside), the
host bus for a far buffer manager (550 ps), the retry requests for 500 ps and
AXI4-Lite for 900 ps against ``axi_clk``. All ports have minimum delays of 0.

A 40 x 40 um keep-out for the controller's process and thermal monitor lies in
the spine, its centre 60 um east of the block's centre, from (250, 176) to
(290, 216) um. The block places no cells there and routes nothing on M1 to M7.
The M8 and M9 power mesh passes over it.

Scan
====

The block has 16 chains, from ``scan_in[k]`` to ``scan_out[k]``, each through two
partition chains and a share of the top's flops, with lengths within 10% of
each other. To shift, set ``scan_mode`` = 1 and ``scan_en`` = 1 and clock
``tck`` at up to 100 MHz. ``tck`` then replaces ``clk`` and ``axi_clk`` inside the
block, and every clock gate is open. Capture runs with ``scan_en`` = 0. The
reset synchronizers, the TAP and the AXI divider's phase flop are off the
chains, so hold ``rst_n``, ``rst_axi_n`` and ``trst_n`` high during a scan
test. In mission mode tie ``scan_mode`` and ``scan_en`` to 0.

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
request with a re-read of the same tag at the requested attempt. Settings may be
changed while a channel runs, and apply from the next codeword. To reload the
tables of a running channel, clear its CHAN_ENABLE bit first, wait until its
CHAN_BUSY bit is 0, reload, and enable it again.
