Run 04: the mixture memory stands upright, and the partition routes
===================================================================

The floorplan first turned the mixture memory (``u_mix``, fakeram7_256x32) by 90
degrees to lie across the north edge with its pins facing south. Placement was
clean, but the first routing run stopped at pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_mix.u_macro/rd_out[0] (fakeram7_256x32). 75 pins have none
   ... 75 pins of blocks lie on no track of their layer (place_macro puts them on tracks), or fixed metal shuts them in.

The memory's pins are M4 squares on its west edge. Turned, they sit in a row along
a horizontal M4 edge, where no horizontal track reaches them one by one. We stand
the memory upright at the north edge instead, midway between the two columns,
with its pins facing west to the table builder and mapper. The power grid then
needs no extra M4 to M6 connection: every memory's M4 rails cross the M5 straps.

The routing stage also failed once at fillers, because each flavour's rows need
fillers of that flavour (``No fillers found for SLVTN``). The filler list now holds
the R, L and SL fillers and decaps.

With the RTL at 563d603 the whole flow, from synthesis to the routed DEF, took
1 minute 52 seconds on 8 threads:

=================================  ===========  ===========  ===========
figure                             placement    clock tree   routed
=================================  ===========  ===========  ===========
setup WNS, slow (ps)               +32.3        -3.4         +18.0
setup TNS, slow (ps)               0            -3.4         0
hold WNS, fast (ps)                n/a          +6.4         +7.0
hold WNS, slow (ps)                +19.3        +17.7        +26.8
clock buffers                      -            207          207
hold buffers                       -            1,257        1,820
router violations                  -            -            0
utilization                        53.7%        55.5%        55.5%
=================================  ===========  ===========  ===========

The tree stage's miss was the root clock gate's test enable: ``scan_en`` is left
free in the flow, and with its 550 ps outside budget counted from the leaves' mean
arrival it reached the root gate (ICGx8DC, 122 ps of setup) 5 ps late. Sign-off
holds scan_en by case analysis in both modes, so that path is not a real one.

A whole sign-off run on the routed DEF (13 minutes 43 seconds) then passed 24
checks, among them placement, grid, macros, bench, gatesim, coverage, equiv, rtl,
crossings, parasitics, electrical, corners, slack (42 items), clocks, power, ir,
sdc, constrained and exceptions:

.. code-block:: text

   figures: ... synth_cells=26977 die_area_um2=14874 core_area_um2=11427 cell_area_um2=5100.3
            wire_length_um=2.4245e+05 power_mw=24.866 period_ns=1 setup_slack_ns=0.027066
            hold_slack_ns=0.005515 ...
   SIGNOFF FAIL ldpc_channel (not signed off): 24 passed; failed: mutants, structure, drc, lvs, record

The failures and what followed:

- structure: ``scan_mode`` is an unread input. It is now allowed, with its reason.
- drc, lvs: there was no GDS. The flow now merges one with KLayout, with drawn
  abstracts of the memories (the kit ships no layout for them).
- record: runs/signoff.csv holds no row yet.
- mutants: the bench fails every run, with no mutant on, on the RTL as Yosys reads
  it (workload: ``tag 60 attempt 0 word 0: f0000000, expected fd3d6938``), while it
  passes on the RTL in the simulator and on both netlists. This is left with the
  RTL.

Sign-off's core area (11,427 um2) is the rows' bounding box, which stops at the
memory columns; against the flow's core of 14,336 um2 the utilization is 55.5%.
