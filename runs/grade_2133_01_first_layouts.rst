Grade 2133, run g01 and top g01: first layouts at 937.5 ps
============================================================

The 2,133 MT/s grade runs the core clock at 937.5 ps. The partition had +31.1 ps
at 1.0 ns and so needed 62.5 ps more, and the top had +42.2 ps. We started from
the released RTL and the released flow with the grade's constraints
(``make GRADE=2133``): synthesis at 937.5 ps, the released outline and pin
positions at both levels, and the flow's own repair at the new period.

Placed trial
------------

Each level was placed and timed at SS with scan flops, clock gates, 5% OCV and
30 ps of setup uncertainty in, on estimated wires with ideal clocks
(``make GRADE=2133 timing-classes timing-classes-top``, reports
``build/channel_2133/classes_place_SS.rpt`` and
``build/top_2133/classes_place_SS.rpt``). The first column times the released
placed databases against the grade's constraints, which shows where the time had
to come from.

.. list-table:: Partition, worst setup slack of each path class at SS (ps)
   :header-rows: 1

   * - class
     - 1.0 placement at 937.5 ps
     - grade placed
     - grade routed (flow)
   * - layer loop, column decode into the min finder
     - -16.2
     - +33.7
     - +119.1
   * - table builder (product and square)
     - -18.7
     - +40.7
     - +94.1
   * - memory read data
     - +508.3
     - +529.0
     - +538.2
   * - sense inputs
     - +137.2
     - +159.3
     - +146.5
   * - spine inputs (``dec_ready`` into the output buffer)
     - +18.4
     - +40.0
     - +24.0
   * - worst of all (``u_decoder.g_p``)
     - -37.7
     - +17.2
     - +24.0

.. list-table:: Top, worst setup slack of each path class at SS (ps)
   :header-rows: 1

   * - class
     - 1.0 placement at 937.5 ps
     - grade placed
     - grade routed (flow)
   * - spine to partitions
     - +141.2
     - +161.2
     - +141.7
   * - partitions to spine, sense outputs
     - +180.9
     - +183.8
     - +23.9
   * - AXI4-Lite (``axi_clk``)
     - +233.6
     - +252.3
     - +141.5
   * - host bus
     - -42.6
     - +80.5 (first placement -678.2)
     - +51.7
   * - retry
     - +102.1
     - +158.8
     - +133.2

Fix by class:

- Layer loop and table builder. Both are cones of adders and comparators between
  registers; the released placement missed by 16 and 19 ps. Synthesis at 937.5 ps
  and the repair at the new period resize these cones and swap them to lower
  threshold voltage where they miss, which gives +33.7 and +40.7 ps placed. No RTL
  change was needed, so the loop keeps its 44 cycles a layer.
- Memory read data and sense inputs have hundreds of picoseconds and needed
  nothing.
- Spine inputs of the partition: ``dec_ready`` fans out to the output buffer's
  write enables, within its 550 ps budget. Resized by the same repair.
- Host bus at the top. The first grade placement read -678.2 ps: legalization had
  moved 79 port buffers of the west ports and 58 repair buffers into the edge
  strips, up to 265 um from their pins (the buffers stood inside the register
  block's region, which they did not belong to). In the grade, each port buffer now
  joins the region it stands in, and the placement reads +80.5 ps with a largest
  displacement of 70 um.

Routing and ECO
---------------

Clock tree, routing and the ECO passes then ran unchanged at the partition. At the
top, sign-off first read -38.7 ps at func SS (315 endpoints, ``host_ready`` into
the concentrator's head register), where the flow had reported +12.8 ps. Timing
each ECO database showed the cause: the shift pass at SS put hold buffers on the
``host_ready`` cone, which it could not see as a func setup loss:

==================  ===================  ==========================
database            shift passes alone   shift passes also time func
==================  ===================  ==========================
after func SS       +8.4 ps              +8.4 ps
after shift SS      -38.3 ps             -3.3 ps
after shift FF      -38.3 ps             -42.2 ps
after last func SS                       +5.5 ps
==================  ===================  ==========================

The figures are func setup at SS, timed on each database by itself after
extraction. The shift pass at FF can time func only at FF, where setup has room,
so its hold buffers still cost func setup at SS.

In the grade, a shift pass now also times func at its own corner, and a last func
pass at SS follows the shift passes. The final database then read +5.5 ps (func
SS) and +7.0 ps (hold at FF in func, shift and capture) in the flow.

Sign-off
--------

``signoff run --only slack`` (partition, run ``g_ch_slack1``) and
``--only slack,clocks,electrical`` (top, run ``g_top_slack2``) on the layouts of
commit 6e185d7:

.. code-block:: text

   ldpc_channel_2133   PASS  slack  63 of 63 items passed
   figures: period_ns=0.9375 setup_slack_ns=0.013452 hold_slack_ns=0.008178
   sardoal_ldpc_2133   PASS  slack  72 of 72 items passed
                       PASS  clocks 21 of 21 items passed
   figures: period_ns=0.9375 setup_slack_ns=0.014035 hold_slack_ns=0.006811

The partition's worst setup path is a spine input, ``dec_ready`` into a clock
gate's enable (+13.5 ps). The top's clock insertion came out at 718 ps against
859 ps in the released top, with the same tree settings.

======================  ============  ============  ============  ============
figure                  run 10 (1.0)  g01           top 14 (1.0)  top g01
======================  ============  ============  ============  ============
period                  1.0 ns        0.9375 ns     1.0 ns        0.9375 ns
setup slack, SS         +31.1 ps      +13.5 ps      +42.2 ps      +14.0 ps
hold slack, FF          +8.0 ps       +8.2 ps       +8.0 ps       +6.8 ps
SLVT cells              4.4%          4.4%          6.9%          3.5%
======================  ============  ============  ============  ============

SLVT shares count the cells of the routed netlists, taps and fillers left out; the
placed partition had 9.9% before the repair after the tree gave area back.

Not run here: the whole sign-off of both levels, the project's own checks and the
hand-off views at the grade, which follow in the next records. The per-class
figures are the flow's timer at SS; sign-off's own figures are the ones above.
