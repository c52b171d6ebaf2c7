Top run 05: unit cells kept in their regions, global route without overflow
===========================================================================

Runs 03 and 04 left the global route crowded at the west end of the spine (up to 702%
near (53.6, 242.8) um, 5% of the die after the scan chains were stitched). Cutting the
guides across the spine at x = 60 um counted 5,299 nets, four times what the spine's
interfaces need. A sample of them showed the cause:

.. code-block:: text

   _01660_: _14308_/A2@76 {u_concentrator.beat_data\[600\]$_DFFE_PP_/QN@34} ...
   _08920_: _15432_/Y@83 {u_concentrator.second_entry\[45\]$_DFFE_PP_/D@56}
   _05942_: {clockgate$_238/GCLK@97} {u_concentrator.beat_data\[966\]$_DFFE_PP_/CLK@39} ...

The flat netlist named only the registers by their module's path. The units' gates and
clock gates had bare names, so they joined no region, and the placer set them east of
the west region (x = 70 to 97 um), with every register's fan-in and fan-out crossing
the region's edge. Synthesis now keeps the borders of the spine's units (concentrator,
register block, retry manager, MBIST controller, TAP and spine stages) and writes the
module path into every cell's name, so each unit's logic goes into its region. The
clocking module stays flat, since the constraints name its clock mux by its flat name.

.. list-table::
   :header-rows: 1

   * - figure
     - run 04
     - run 05
   * - top cells after synthesis (partitions aside)
     - 12,161
     - 12,974
   * - cells in the west region
     - 3,275
     - 8,623
   * - west region width
     - 50.3 um
     - 76.0 um
   * - global route
     - 5% of the die over capacity, up to 702%
     - no overflow
   * - strips beside the keep-out (north, south)
     - 13.9%, 12.0%
     - 15.2%, 9.3%
   * - setup WNS at SS (placement)
     - +70.5 ps
     - +48.0 ps
   * - hold WNS at SS (ideal clocks)
     - +25.4 ps
     - +13.9 ps

The kept borders and the newer RTL (006640b against 563d603) add 813 cells, and synthesis now meets its own estimate of the clock with 3 ps to spare:

.. code-block:: text

   Note: [FLOW-040] 12982 cells, 4909 of them registers, area 62941.6; the clock of 1000 ps is met with 3 ps to spare
   place: worst setup slack 48.0 ps, worst hold slack 13.9 ps at SS
   route estimate: north strip, 19.6 um, 186 nets across on 1220 horizontal tracks (15.2%)
   route estimate: south strip, 19.6 um, 113 nets across on 1221 horizontal tracks (9.3%)
   PASS  placement    4 of 4 items passed
   PASS  crossings    5 of 5 items passed
   PASS  grid         7 of 7 items passed

The early sign-off (exceptions, constrained, sdc) and the floorplan check pass as before.
Unchecked: detailed routing, and the clock tree, whose nets the global route already
carries unbuffered (one of 1,473 pins).
