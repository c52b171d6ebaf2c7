Release 1.3, run s01: spare cells in the base layers
====================================================

Release 1.3 puts spare clusters into the base layers of both levels at both
grades (specification, section Spare cells). The RTL, constraints, outlines,
pins and the partitions' placement at the top are those of release 1.2. The
clusters are created right after global placement and fixed before the repairs
and legalization, so every stage after global placement saw a new design. The
partitions were laid out again at commit 0917111 and the tops at 5ac5164, on
8 threads a stage. Two faults that the spares did not cause came up on the way,
and both are fixed below.

Spares placed
-------------

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare cells
     - placed utilization, 1.2
     - placed utilization, 1.3
   * - ``ldpc_channel``
     - 28 (4 x 7 grid)
     - 428
     - 53.72%
     - 54.14%
   * - ``ldpc_channel_2133``
     - 28
     - 428
     - 54.10%
     - 54.52%
   * - ``sardoal_ldpc``, both grades
     - 18 (15 at the spine units, 3 to fill the spine)
     - 276
     - n/a
     - n/a

A first top placement had only the units' 15 clusters. The project's grid check
(``scripts/check_spares.tcl``) then found the spine's east end 86.7 um from the
nearest cluster, since no unit stands there. The placement now adds a cluster at
the point of the spine's rows farthest from any cluster until every point lies
within 55 um, which added three (at the east end and on either side of the
keep-out). The farthest free site of the spine is then 48.2 um from a complete
cluster, and in the partition 14.3 um. Every cluster's gates are RVT here,
because RVT is the most common flavour of the logic around each grid point.

Placed trial at SS
------------------

Each level was placed and timed at SS with scan flops, clock gates, 5% OCV and
30 ps of setup uncertainty, on estimated wires with ideal clocks (``make
timing-classes timing-classes-top``, both grades). The 1.2 column is the same
report run on the release 1.2 databases (a clean clone of 3e6bef0). Slack is the
flow's own report, so only the differences between the columns mean much.

.. list-table:: Worst setup slack of each path class, placed (ps)
   :header-rows: 1

   * - level and class
     - 1.2
     - 1.3
   * - partition, layer loop into the min finder
     - +46.3
     - +47.7
   * - partition, table builder
     - +43.8
     - +44.6
   * - partition, all paths
     - +24.8
     - +27.3
   * - partition 2133, layer loop into the min finder
     - +33.7
     - +33.0
   * - partition 2133, table builder
     - +40.7
     - +39.5
   * - partition 2133, all paths
     - +17.2
     - +18.6
   * - top, spine to partition
     - +209.0
     - +147.2
   * - top, host bus ports
     - +19.9
     - +1.5
   * - top 2133, spine to partition
     - +161.2
     - +128.3
   * - top 2133, host bus ports
     - +80.5
     - +59.2
   * - top 2133, all paths
     - +80.5
     - +51.7

The partition's critical classes moved by less than 2 ps, so no cluster stands
in their cones, and no cluster was moved. At the top the host bus ports lost
18.5 ps at placement (the ``host_ready`` fan-out into the concentrator). The top
is synthesized again from the partition's new timing views, so its netlist
changed along with the spares, and we did not separate the two causes. The
routing stages and the ECO repair the class: routed, the flow reads it at
+85.2 ps (1.2: +105.9 ps), and sign-off's figures follow.

.. list-table:: Worst setup slack of each path class, routed and repaired (ps)
   :header-rows: 1

   * - level and class
     - 1.2
     - 1.3
   * - partition, layer loop into the min finder
     - +105.8
     - +97.3
   * - partition, table builder
     - +97.7
     - +129.2
   * - partition, all paths
     - +74.5
     - +73.7
   * - partition 2133, layer loop into the min finder
     - +119.1
     - +131.8
   * - partition 2133, spine inputs
     - +24.0
     - +38.1
   * - partition 2133, all paths
     - +24.0
     - +38.1
   * - top, host bus ports
     - +105.9
     - +85.2
   * - top, all paths
     - +105.9
     - +56.4
   * - top 2133, sense ports
     - +23.9
     - +8.0
   * - top 2133, all paths
     - +23.9
     - +8.0

Top pins kept from release 1.2
------------------------------

The first 1.3 tops were laid out with the top's pins placed by the pin placer,
as in every earlier release. ``make check-dropin RELEASED_BUILD=`` with a build
of release 1.2 then failed both grades with 423 top pins moved, for example:

.. code-block:: text

   FAIL top pin trst_n moved: M6 ... at (432.829, 220.752) N -> M6 ... at (432.829, 222.928) N
   CHECK FAIL drop-in: 423 changes from the released layouts (top 423)

The pin placer's result depends on the top's netlist, which synthesis rebuilt
from the partition's new timing views. The top floorplan now lays every signal
pin from ``flow/top/released_pins.def``, written by ``make released-top-pins``
from the floorplan of a build of release 1.2 (commit e91f394). The drop-in check
then passes at both grades against release 1.2: the partition's abstract
(95.31 x 156.06 um, 233 pins), its DEF and the top's DEF (974 pins, 8
partitions) as released.

Hold buffers of the faster grade's shift pass
---------------------------------------------

With the pins back where they were, the 2,133 MT/s top ended its ECO at
-196.7 ps of func setup at SS (TNS -5,573 ps). The shift pass at FF found 12
hold misses (worst -6.0 ps) and inserted 796 hold buffers. It timed func only at
FF, so nothing stopped it from stringing up to 25 buffers on the AXI write
paths, and the last func pass at SS could not take them back:

.. code-block:: text

   Startpoint: u_axi_regs.w_data[10]$_DFFE_PP_ (axi_clk)
    1609.3 v input2246/Y (BUFx4_ASAP7_75t_R)
    1642.0 v hold10061/Y ... 1962.6 v hold5081/Y      (10 hold buffers)
    2181.1 v hold4859/Y ... 2599.3 v hold11216/Y      (15 hold buffers)
   Endpoint: u_axi_regs.w_data[17]$_DFFE_PP_/D
    -196.7   slack (VIOLATED)

In 1.2 the same pass inserted 1,033 buffers and the last pass still repaired
setup to +23.0 ps, so the fault was there already and this netlist only showed
it. Each shift pass of the faster grade now also times func at SS, whose setup
its hold buffers must keep (commit 5ac5164). The shift pass at FF then inserts
976 buffers, and the ECO ends at +19.1 ps of setup at SS and +6.9 ps of hold at
FF in the flow's figures. The 2,000 MT/s top, whose ECO does not take this
branch, came out byte for byte the same.

Sign-off timing of the partitions
---------------------------------

Sign-off's timing check on the routed partitions (``signoff run ... --only
timing``, output folders t13_ch and t13_ch_2133) passed every item.

.. list-table:: Sign-off timing of the partitions, worst slack (ps)
   :header-rows: 1

   * - level
     - setup SS, 1.2
     - setup SS, 1.3
     - hold FF, 1.2
     - hold FF, 1.3
   * - ``ldpc_channel``
     - +31.1
     - +31.2
     - +8.0
     - +7.2
   * - ``ldpc_channel_2133``
     - +13.5
     - +16.4
     - +8.2
     - +10.6

The first whole sign-off runs of both partitions passed 28 checks and failed
one, the record, since the cells' area had moved beyond the 2% band of
``runs/signoff.csv``:

.. code-block:: text

   FAIL  record       22 of 23 items passed, 0 s
           fail cell_area_um2: 5228.8, recorded as 5118.6 (within 102)

The spares add 60 um2 to a partition and the repairs around them the rest.
Every level is therefore run again with ``--record``, which renews its figures.

Whole sign-off runs
-------------------

Each level then ran whole with ``--record`` (``make signoff-channel`` and
``make signoff-top`` with ``SIGNOFF_RUN_FLAGS='-j N --record'``, both grades
side by side). The partitions gave SIGNOFF PASS, 28 checks each, in 77 minutes
at three cores:

.. list-table:: Partitions, whole runs
   :header-rows: 1

   * - figure
     - ``ldpc_channel``
     - ``ldpc_channel_2133``
   * - setup at SS / hold at FF (ps)
     - +31.2 / +7.2
     - +16.4 / +10.6
   * - IR drop
     - 0.33%
     - 0.32%
   * - power at full load (SS)
     - 26.95 mW
     - 29.25 mW
   * - cell area, utilization routed
     - 5,228.8 um2, 56.3%
     - 5,263.8 um2, 56.6%
   * - drc, lvs
     - no violation in the drawn windows, clean
     - the same

The first whole runs of the tops did not pass, for two faults of the way the
runs were started, not of the layouts. The 2,133 MT/s top's power and IR checks
read the partition's report while the partition's own run, started with
``--record`` at the same minute, had emptied its folder:

.. code-block:: text

   ERROR power        0 of 1 items passed, 1736 s
           error run: macro.report: there is no file build/signoff/ldpc_channel_2133/report.json
   SIGNOFF FAIL sardoal_ldpc_2133 (not signed off): 26 passed; failed: power, ir, levels

The 2,000 MT/s top passed 28 checks and failed the levels check. That check
looks under ``build/signoff`` for the partition's run on the same GDS, and it
judged a drc run of another seed, which is partial by design:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail ldpc_channel: build/signoff/channel_drc_seed6/report.json says PARTIAL
   SIGNOFF FAIL sardoal_ldpc (not signed off): 28 passed; failed: levels

Both tops were started again once the partitions' runs had ended, and the
partial runs of the partition were moved out of ``build/signoff``.

Both tops then gave SIGNOFF PASS with 29 checks, the 2,000 MT/s top in 81
minutes at seven cores and the 2,133 MT/s top in 76 minutes at eight:

.. list-table:: Tops, whole runs
   :header-rows: 1

   * - figure
     - ``sardoal_ldpc``, 1.2
     - ``sardoal_ldpc``, 1.3
     - ``sardoal_ldpc_2133``, 1.2
     - ``sardoal_ldpc_2133``, 1.3
   * - setup at SS (ps)
     - +42.2
     - +28.4
     - +26.8
     - +36.8
   * - hold at FF (ps)
     - +8.0
     - +11.8
     - +5.3
     - +6.5
   * - IR drop, VDD / VSS (limit 1.8%)
     - 1.27% / 1.57%
     - 1.27% / 1.57%
     - 1.36% / 1.68%
     - 1.38% / 1.70%
   * - power at full load (SS)
     - 219.2 mW
     - 219.1 mW
     - 235.0 mW
     - 237.9 mW
   * - top's own cell area
     - 3,538.3 um2
     - 3,571.9 um2
     - 3,534.5 um2
     - 3,606.3 um2

The 2,000 MT/s top kept 28.4 ps of setup. Its worst path is again the
``host_ready`` input into the concentrator. The faster grade's VSS drop rose from
1.68% to 1.70% of the 1.8% share, still at the partition u_chan3 in the north
row. The faster grade's top has 128 excepted endpoints where 1.2 had 120, and
the 2,000 MT/s top 132, with the same 20 exceptions. We did not trace which
endpoints came in with the new top netlist.

What went unchecked
-------------------

- The tops' DRC ran only on the sign-off run's own draw (361 of 1,804 windows)
  of the 1.3 GDS. The partitions' draws are in "DRC coverage of release 1.3".
- The timing-only runs of the first tops (output folders t13_top and
  t13_top_2133) were on layouts that were later replaced, and count for nothing.
- No ``--release`` run and no clean-clone run of the 1.3 layouts has been made.
