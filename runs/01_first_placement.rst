Run 01: first placement of the channel partition
=================================================

The first full-size run took the partition RTL as first landed (6c1b17d) through
synthesis, floorplan, scan and placement. Synthesis gave 29,428 cells, of which
6,456 are registers and 1,102 inferred clock gates, in 7,079 um2 with the memories
(about 4,350 um2 of standard cells). The outline came out at 93.9 x 155.5 um of core
from that area, against the plan's first estimate of 92 x 152 um.

The first placement met setup with 29.7 ps to spare, but the report showed a slew
of 351 ps against the 320 ps limit at an INVxp33. The layout stages had not barred
the cells that synthesis bars, so the resizer had reached for the smallest drives:

.. code-block:: text

   _31426_/A1                            320.00  351.09  -31.09 (VIOLATED)
   _31425_/Y                             320.00  350.83  -30.83 (VIOLATED)

We now set the same dont-use list in every stage and run repair_design once more
after improve_placement. Sign-off also wants a buffer at every port, so the
placement stage now starts with buffer_ports (129 input and 100 output buffers).

=====================  ==========  ================  ==================
figure                 first       dont-use cells    and port buffers
=====================  ==========  ================  ==================
setup WNS (ps)         +29.7       -9.0              +38.4
setup TNS (ps)         0           -9.0              0
slew violations        2           0                 0
utilization            53.3%       53.4%             53.5%
=====================  ==========  ================  ==================

The swing of WNS between the three runs is the spread of timing-driven placement
on this netlist, about 40 ps; the worst path moved between the min-finder's final
state, the Q = P - R_old subtraction and the table builder's product. The placed
netlist was proved equal to the RTL (scan_out removed, scan_en held low), and the
early sign-off run on the placed DEF passed lock, placement (taps), sdc,
constrained and exceptions once the partition's port budgets were given to it.
Hold, CTS and routing were not run.
