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
  (``u_chan*/sns_cells``, ``sns_valid``, ``sns_attempt`` and the like). The top's
  registers, from whose mean arrival the port budgets count, see the clock at about
  514 ps; the partitions' clock pins see it at up to 627 ps, since the last leaf buffer
  drives 187 ps of wire to the pin. With a minimum input delay of 0 and 46.6 ps of hold
  at the pin (this run used the placed partition's view, with an ideal clock), the sense
  inputs miss by up to 59 ps. Hold cells cannot sit on these nets, which run from the die
  edge straight into the partitions with no rows on the way:

  .. code-block:: text

     [INFO RSZ-9481] The rows are packed where 153 fixes of hold want their cells

  The fix belongs to the tree (partition clock pins on time with the top's registers)
  and to the partition, whose own hold repair pads its sense inputs by its insertion once
  its tree is built.
- The clk tree is 17 levels deep (564 to 598 ps), since the tree builder balances the
  top's registers against the partitions' insertion and the clock gates; 8 leaf nets have
  slews up to 438 ps.
- The tck tree, which serves only the TAP in this mode, came out 20 levels deep with
  511 ps between its registers.

Next: partition clock pins balanced with the top's registers, a slew limit for the
leaves (``-max_sink_slew``), and the tck tree built on its own without balancing against
clk. Unchecked: routing and extraction.
