Run 05: whole sign-off of the routed partition
==============================================

The flow of run 04 now ends in a GDS. The kit ships no layout for its memories,
so the merge draws an abstract of each from its LEF: the pins on M4's pin purpose
with their labels, and the supply rails. The first try drew the pins on M4 itself
and left the rails as they are; DRC then marked 18 places along the 256x32
memory's pin edge:

.. code-block:: text

   fail rule/M4.S.2: 18 of 'Min. horizontal spacing between M4 : 40nm' at (43.52, 128.27) ...; stock blocks have none

The router's wire ends on a pin 24 nm short of where that memory's rail begins.
Without the rails, LVS could not trace VDD and VSS into the memories; with the
rails cut back to 40 nm from the pins, both pass. The routing stage's repair on
extracted wires, which is the router's own command, moved into a hook in tools/:
without it the routed slack was +1.3 ps, with it +18.0 ps.

Sign-off on the routed DEF and the merged GDS (the partition's RTL as of ab21715,
30 minutes on a loaded machine, ``--record``):

.. code-block:: text

   figures: ... synth_cells=26977 die_area_um2=14874 core_area_um2=11427 cell_area_um2=5100.3
            wire_length_um=2.4245e+05 power_mw=24.846 period_ns=1 setup_slack_ns=0.027066
            hold_slack_ns=0.005515 ...
   SIGNOFF FAIL ldpc_channel (not signed off): 27 passed; failed: mutants

=====================  ===========================================================
check                  result
=====================  ===========================================================
slack                  42 of 42: setup +27.1 ps, hold +5.5 ps over modes and corners
drc, lvs               pass (the deck ran on 36 of 160 windows)
gatesim, rtl, equiv    pass
power, ir              24.8 mW at SS; static drop within 0.8%
mutants                23 of 30 caught (26 needed), the control set passes
=====================  ===========================================================

The routed netlist has 31,853 standard cells besides taps and fillers: 26,673 RVT,
3,811 LVT and 1,369 SLVT (4.3%), with 207 clock buffers and 1,820 hold buffers. The
mutants check fails on the bench's reach, not on the layout, and stands in
signoff/pending. The figures went to runs/signoff.csv, which later runs are held to.
