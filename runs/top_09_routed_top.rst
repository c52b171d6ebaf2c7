Top run 09: routed top, ECO and GDS
===================================

The top now runs from the clock tree of run 08 through global route, detailed route on M2
to M7, repair on extracted wires, fill, an ECO stage and a GDS merged with the partition's
own (``make eco-top gds-top``). Each stage saves its database (``cts.odb``,
``global_route.odb``, ``route.odb``, ``final.odb``, one ``eco_MODE_CORNER.odb`` a pass,
``eco.odb``). The router ends with no violation and no antenna (the kit has no antenna
rules), and the global route with no overflow.

Sign-off's timing and layout groups were run on each layout (``--out build/topflow2/...``)
and each failure was traced before the next run:

- **First run.** The shift mode never finished: the generated clock that the shift
  constraints put on ``axi_phase`` stalled sign-off's timer (over 30 minutes, against 2 for
  the functional mode). ``axi_phase`` carries the test clock in shift and is now a false
  path there, with its reason. A net and an instance that shared the name
  ``test_clock_branch`` cost the SPEF 174 nodes.
- **Ports.** 557 ports met logic with no buffer, 520 of them sense inputs that ran from the
  die edge straight into the partitions. The strips between the die edge and the
  partitions now hold rows, every switching port gets a buffer, and the strips are
  blocked while the spine's cells spread, so that only the sense ports' buffers and hold
  cells use them. Hold cells on the sense inputs now have a place too.
- **Clocks.** The divider's clock pin, moved up its branch, hung on a long net (71 ps at
  TT, limit 60). It has a buffer of its own next to it.
- **Routing.** 39 markers where the strips' M5 straps ran up to the partitions' M5 sense
  pins (``VSS and net2603 at 135.054 3.911 um``). The straps now stop half a row short.
- **Shift hold.** ``axi_arvalid`` into ``u_axi_regs.arready_q`` missed by 14.4 ps in shift at
  SS: the AXI registers sat 60 ps behind the core registers in shift, because the delay
  chain to the AXI mux was sized on functional-mode arrivals. The chains are now sized on
  the shift scene's own arrivals (AXI registers 883 ps, core registers 874 ps). What was left
  (6.8 ps on ``axi_awvalid``) comes from the register that each timer counts the port
  budgets from: sign-off picks it for one corner at a time, the routing stage for both at
  once. The ECO stage repairs in one mode and corner a session, as sign-off times them.

.. code-block:: text

   route: slow, worst setup slack 11.5 ps, worst hold slack 26.0 ps
   route: fast, worst setup slack 199.4 ps, worst hold slack 11.2 ps
   eco: func at SS, worst setup slack 7.8 ps, worst hold slack 26.4 ps
   eco: shift at FF, worst setup slack 635.3 ps, worst hold slack 9.8 ps
   PASS  slack        48 of 48 items passed, 162 s
   PASS  routing      6 of 6 items passed, 398 s
   PASS  clocks       16 of 16 items passed, 573 s
   figures: cell_area_um2=3482.9 wire_length_um=3.344e+05 setup_slack_ns=0.023727 hold_slack_ns=0.007922

Sign-off on each layout (worst over modes and corners):

.. list-table::
   :header-rows: 1

   * - layout
     - setup WNS
     - hold WNS
     - failed
   * - first route
     - not timed (shift stalled)
     - -1.1 ps (func SS)
     - timing, shift mode
   * - shift constraints mended
     - -7.9 ps
     - +6.1 ps
     - 557 ports, divider clock slew 71 ps, 7 setup ends
   * - ports buffered, edge strips
     - +36.2 ps
     - +8.1 ps
     - routing (39 markers); power and IR did not run
   * - straps cut back, chains by func arrivals
     - +0.3 ps
     - -14.4 ps (shift SS)
     - shift hold, 2 ends
   * - chains by shift arrivals
     - +26.7 ps
     - -6.8 ps (shift SS)
     - shift hold, 1 end
   * - ECO
     - +23.7 ps
     - +7.9 ps (shift FF)
     - none in timing, routing, placement, grid, electrical

Repair still adds about 5,000 hold cells, most on the partitions' outputs into the spine,
on the concentrator and on the AXI registers' crossings, where 5% derates act on about
700 ps of tree that the top's registers and the partitions share only at the root. The
power and IR drop checks did not run: the workload test did not finish on the final
netlist (``watchdog: test workload still running after 600000 cycles``). Run 10 found the
cause in the layout, and DRC and LVS of the merged GDS are judged there too.
