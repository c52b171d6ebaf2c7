Top run 04: scan chains of the top
==================================

The top's sixteen chains each run through two chains of one partition and a share of
the top's own flip-flops. The RTL already joins the partition chains (``scan_in[2p]``
feeds chain 0 of partition p and chain 0 feeds chain 1; ``scan_in[2p+1]`` feeds chains
2 and 3) and ties ``scan_out`` low. The placement stage now swaps the top's plain flops
for their scan twins before global placement, ties every clock gate's test enable to
``scan_en``, and after global placement stitches each top chain from the partition's
last scan output through a band of the top's flops, ranked west to east, to its
``scan_out`` port through a buffer. The asynchronously reset flops (reset
synchronizers, TAP, divider) have no scan twin and stay off the chains.

.. code-block:: text

   place: 4854 flops swapped for scan flops
   place: scan chains with 303, 303, 304, 303, 303, 304, 303, 304, 303, 303, 304, 303, 303, 304, 303, 304 top flops
   place: worst setup slack 85.0 ps, worst hold slack 23.0 ps at SS

With the partition chains of 1,629 and 1,630 flops, every top chain holds 3,561 to
3,564 flops, well within 10% of each other.

The first crossing check after stitching failed on an entry written for the unstitched
netlist:

.. code-block:: text

   FAIL  crossings    5 of 6 items passed
           fail other/u_clock_reset.divider_q: u_clock_reset.divider_q: matches no crossing that an earlier entry has not taken
           note: mode shift only shifts scan chains, and was not searched

In shift mode every flop now takes its scan input, so the divider's readers no longer
capture it and the entry went. After that:

.. list-table::
   :header-rows: 1

   * - check
     - before stitching
     - after stitching
   * - crossings
     - 8 of 8
     - 5 of 5
   * - placement, grid
     - 4 of 4, 7 of 7
     - 4 of 4, 7 of 7
   * - early: exceptions, constrained, sdc
     - 3, 19, 21 of as many
     - 3, 19, 21 of as many
   * - timed endpoints (early)
     - 14,089
     - 23,825

Unchecked: no shift simulation has flushed a pattern through these chains yet, and the
chains are not held by the floorplan check of the top.
