Run 02: placement on the revised decoder RTL
============================================

The RTL at 8e72d34 registers the shift amounts and the minima prefetch address
ahead of their stages. Synthesis gave 28,757 cells in 7,069 um2 with the memories:

================================  =========
synthesized figure                value
================================  =========
cells                             28,757
flip-flops                        6,509
clock gates (inferred and RTL)    1,113
buffers                           4
inverters                         5,187
RVT / LVT / SLVT cells            25,129 / 2,408 / 1,209
SLVT share                        4.2%
standard-cell area (Liberty)      4,340 um2
bits behind clock gates           6,414 of 6,509
================================  =========

Scan swapped 6,507 flops (the two reset synchronizer flops stay off the chains)
and stitched four chains of 1,626 to 1,627 flops. After placement:

.. code-block:: text

   setup_wns_ps 26.1
   setup_tns_ps 0.0
   hold_wns_ps 7.5
   utilization_pct 53.62

The worst path now runs in the table builder, from ``scale_3[4]`` through a chain
of full adders into ``product[11]`` (903.7 ps arrival against 929.8 required).
Its start is an SDFHx1 with five loads, 164.6 ps from clock to output; the tree
and the timing repair after it will size such starts. The placed netlist has
31,479 standard cells besides the taps: 26,499 RVT, 3,102 LVT and 1,878 SLVT (6.0%),
with the 229 port buffers and 598 buffers behind tie cells.
