Top run 06: the partition abstract from the routed partition
============================================================

Until now the top read an abstract written from the placed partition, whose clock was
ideal, so the partition's timing views carried no clock insertion. Once the partition
flow had routed its block (``build/channel/final.def``), ``make abstract-top
CHANNEL_ABSTRACT_DEF=build/channel/final.def`` wrote the abstract from it. For a routed
database the stage now extracts the wires with the platform's rules and propagates the
clocks before writing each corner's view; a placed one keeps estimated wires and ideal
clocks, which is what continuous integration uses.

The slow view's clock tree paths (first entries of their tables, in ps):

.. code-block:: text

   min_clock_tree_path  values("153.6,155.5,157.4,161.1,167.92,177.79,191.66,210.42");
   max_clock_tree_path  values("215.38,217.28,219.19,222.88,229.69,239.56,253.45,272.24");

So the partition's registers see the clock 154 to 215 ps after its pin at SS. The top's
tree, still to be built, must bring the top's own registers to about the same arrival,
or the paths between the spine stages and the partitions lose that much of setup or of
hold.

The outline (95.310 x 156.060 um) and pins are unchanged. Placement on this abstract,
with ideal clocks at the top:

.. code-block:: text

   place: worst setup slack 109.2 ps, worst hold slack 14.2 ps at SS
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed

Unchecked: the top's clock tree, so neither the balance against the partitions'
insertion nor hold with real clocks has been judged.
