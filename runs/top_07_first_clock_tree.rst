Top run 07: first clock tree of the top
=======================================

``make cts-top`` builds the top's trees on the placed top (run 05, abstract from the
placed partition), reads the constraints again with the tree built, so that the port
budgets count from the registers' mean arrival, and repairs setup and then hold with
10 ps in hand. This first try shows what the tree stage must settle; it does not close.

.. code-block:: text

   [INFO CTS-0098] Clock net "clk"
   [INFO CTS-0901]  Latency 564.2 - 597.8 ps, skew 33.6 ps, largest slew at a register 438.2 ps, wire 10072 um
   [INFO CTS-0098] Clock net "tck"
   [INFO CTS-0901]  Latency 279.9 - 791.1 ps, skew 511.2 ps, largest slew at a register 29.4 ps, wire 1211 um
   [WARNING CTS-0915] 8 clock net(s) may not reach the rails within a pulse, and timing does not show that. The worst is at clknet_leaf_1__0818_: slews of 438 and 350 ps, a pulse of 488 ps.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   cts: worst setup slack 2.6 ps, worst hold slack -59.4 ps at SS

What the run shows:

- 404 endpoints miss hold, every one a sense input of a partition
  (``u_chan*/sns_cells``, ``sns_valid``, ``sns_attempt`` and the like). The sense ports have a minimum delay of 0
  and run straight to the partition pins, behind which the partition's own tree adds
  154 to 215 ps. As the specification's budget says, each of these inputs needs a hold
  delay of about the partition's insertion, and the repair did not add it.
- The clk tree is 17 levels deep (564 to 598 ps), since the tree builder balances the
  top's registers against the partitions' insertion and the clock gates; 8 leaf nets have
  slews up to 438 ps.
- The tck tree, which serves only the TAP in this mode, came out 20 levels deep with
  511 ps between its registers.

Next: hold buffers on the sense inputs ahead of the partition pins, a slew limit for the
leaves (``-max_sink_slew``), and the tck tree built on its own without balancing against
clk. Unchecked: routing and extraction.
