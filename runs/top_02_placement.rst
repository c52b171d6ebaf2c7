Top run 02: floorplan and global placement of the top
=====================================================

The top was synthesized with the partitions as black boxes and placed on the abstract
of the partition that the partition flow had placed (outline 96.066 x 157.680 um, all
231 signal pins on M5, sense pins on its north edge and the rest within the west 40%
of its south edge, supply on M6 straps). The abstract and one timing view a corner
(SS, TT, FF) came from ``make abstract-top``, each view in its own session from the
partition constraints without ``set_driving_cell``.

Synthesis (RTL at d353fb3): 12,176 cells with the eight partitions, so 12,168 of the
top's own against the planned 15,000, with 4,900 flip-flops and 2,258 um2 of cell area.

The floorplan follows from the abstract: 436.320 x 403.650 um, channels of 11.934 um,
an 80.19 um spine, the keep-out centred at (278.16, 201.82) um, 64 bumps (VDD and VSS
alternating on a 50 um grid).

Four causes were found and mended in turn:

1. ``MPL-0034 Cannot place u_chan0 ... outside of the core``. The core started at the
   8 um edge margin, snapped up to the site grid, and the first partition column lay
   0.27 um west of it. The core now spans the partition array exactly.
2. ``PDN-0252 The grid shorts to 16 other shapes`` and ``PDN-9522 The rail VDD ... lies
   on an obstruction of macro u_chan0``. The spine's outer rows touched the partitions,
   so their rails lay half on the partitions' M1 and M2 blockages. The spine's rows now
   stop two rows short of the partitions.
3. Setup missed by 259.9 ps on the failure-notice handshake of channel 7, which runs to
   the retry manager at the west end and back (``u_spine7.notice_q`` to
   ``u_spine7.fail_ready_q``), and by 223 ps from ``scan_in[1]`` on the east edge to
   ``u_chan0``. Wire repair with a 60 um limit had strung BUFx2 cells every 60 um
   (the repair itself warned that anything under 174 um only adds delay); a 180 um
   limit took the handshake to +74.9 ps. The scan ports keep 100 ps outside the chip in
   functional mode instead of 500, since their paths cross the die and carry no data in
   that mode.
4. At half density in the unit regions the west end's region (23.8 x 80 um) held the
   register block, retry manager, concentrator and clock root next to the 405 west
   ports, and the global route crowded its horizontal tracks to 597%. At 30% density
   the region is 40.2 um wide. The concentrator's arbiter then missed by 24.6 ps on 11
   endpoints, which a setup repair ahead of legalization mended.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - core at the edge margin
     - n/a
     - n/a
     - MPL-0034
   * - rails on the partitions, 60 um wire limit
     - -259.9
     - +28.9
     - PDN-0252, 16 shorts
   * - rows clear, 180 um wire limit, scan ports 100 ps
     - +74.9
     - +27.6
     - west region crowded
   * - west region at 30% density
     - -24.6
     - +29.0
     - 11 endpoints in the concentrator
   * - setup repair before legalization
     - +107.3
     - +29.0
     -
   * - same flow, RTL at d353fb3
     - +82.7
     - +14.0
     - current

Report lines of the last run (SS, ideal clocks, estimated wires):

.. code-block:: text

   place: worst setup slack 82.7 ps, worst hold slack 14.0 ps at SS
   [INFO GPL-1019] Final overflow: 0.0927
   wns max 0.00
   tns max 0.00

The placed top has 15,076 standard cells besides the 3,138 taps (2,492 um2, 8.5% of
the spine's rows). ``check_floorplan_top`` passes every item on it and fails 8 items
on the broken copy that ``scripts/floorplan_top_bad.tcl`` writes.

Unchecked: clock tree, routing and extraction; hold with ideal clocks tells little.
The partition view is placement-stage (ideal clock), so its clock insertion is not yet
in the top's budgets. Slack figures that pass through the partitions rest on the
memories' typical-only views and are estimates.

Sign-off's placement and grid checks on the placed top (``--only grid,placement``) then
found two more faults:

.. code-block:: text

   FAIL  placement    3 of 4 items passed
           fail legal: check_placement: region placement (395): rebuffer124, rebuffer134 and 393 more
   FAIL  grid         6 of 7 items passed
           fail pins: 6128 supply pins are on no net of their kind (global_connect ties cells that were added late)

The repair buffers fell outside the unit regions that their drivers belong to, and the
taps and repair buffers were added after the last ``global_connect``. The regions now
go once the cells are legal (they only steer the placer), and both stages end with
``global_connect``. After that, with the partition's blockages closed up to its outline
and its newer outline of 95.310 x 156.060 um (die 432.864 x 400.410 um):

.. code-block:: text

   place: worst setup slack 89.2 ps, worst hold slack 45.4 ps at SS
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
