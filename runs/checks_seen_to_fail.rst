Flow gates seen to fail
=======================

The placement stage stops on constraints that leave an endpoint untimed, and every
layout stage stops when a constraint names an object that the design lacks. Both
gates were run once on the placed database of run 03 with a copy of the
functional constraints in which ``cfg_enable`` and ``mbist_pat`` were misspelled:

.. code-block:: text

   [WARNING STA-0366] port 'cfg_enabled' not found. Near it: cfg_enable.
   [WARNING STA-0366] port 'mbist_pattern' not found. Near it: mbist_pat.
   CHECK_SETUP: Warning: There is 1 unconstrained endpoint.
     mbist_pat_q$_DFFE_PP_/D
   ...: a constraint matched no object            (log check, exit 1)

The floorplan check fails every one of its rules on the hand-made floorplan in
``tests/cases/floorplan_bad`` (``make check-floorplan-bad``, which CI runs):

.. code-block:: text

   FAIL utilization: 20.1% of 13886 um2 (target 54%)
   FAIL pin_sides: 4 pins, 3 off their edge sns_valid dec_ready {scan_in[0]}
   FAIL memories: 11 macros; u_post0 R0, u_post0 off the west edge, ...
   FAIL scan_chains: lengths 0 0 0 0, 0 of 0 scan flops on chains; ...
   FAIL routing_layers: top layer M6, 0 supply pin shapes on it; {pin scan_out[0] on M7}

The power grid gate (check_power_grid on VDD and VSS after placement) was run on
the same database with the VDD straps on M5 and M6 removed, which leaves each
row pair and memory on its own:

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VDD: 295 part(s) with 30891 cell and 9 block pins. ...
   [ERROR PSM-0069] Check connectivity failed on VDD.

The equivalence job was run once on a copy of the placed netlist in which one
inverter (``_28166_``, INVx1) had been made a buffer. The checker's verdict was
not equivalent, with exit code 1.
