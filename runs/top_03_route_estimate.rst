Top run 03: global-route estimate of the spine strips
=====================================================

The design review asked for a global route before the outline is fixed, to show that
the two strips beside the monitor keep-out carry the spine's traffic. ``make
route-estimate-top`` routes the placed top globally (signals M2 to M7), cuts the guides
across at the keep-out's centre and counts the nets on each horizontal layer in each
strip against that strip's tracks.

.. code-block:: text

   strip layer nets tracks share
   north M2 37 507 7.3%
   north M4 65 407 16.0%
   north M6 36 306 11.8%
   north all 138 1220 11.3%
   south M2 43 507 8.5%
   south M4 72 407 17.7%
   south M6 34 305 11.1%
   south all 149 1219 12.2%

With the 80 um spine each strip is 19.6 um tall and carries 138 or 149 nets on about
1,220 tracks, so the strips hold with room to spare.

The same route is not clean elsewhere:

.. code-block:: text

   [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill, up to 588% near (44.5, 159.6) um.

The crowded gcells lie at the west end, in front of the spine-side pins of u_chan0
and u_chan4 and inside the west region. The partitions place all 165 spine-side pins
within the west 40% of their edge, and the gcells along that edge are mostly over the
partitions' blockages. The peak was 597% with the west region 23.8 um wide, 663% at
40.2 um before the setup repair, and 588% after it: widening the region did not remove it. The cause was found later (run 05): the units' gates had no module path in their names,
joined no region, and were placed away from their registers.
