Run 03: placement with RVT port buffers
=======================================

The RTL at 5fc4b1e shortened the decoder's check-message calls, which took
1,800 cells out of synthesis. The port buffers are now BUFx2 RVT: every port is
registered next to its pin, so the SLVT BUFx3 that buffer_ports chose by default
bought nothing.

================================  =========
synthesized figure                value
================================  =========
cells                             26,988
flip-flops                        6,519
clock gates (inferred and RTL)    1,115
buffers / inverters               4 / 4,825
RVT / LVT / SLVT cells            23,274 / 2,454 / 1,249
SLVT share                        4.6%
area with the memories            6,928.9 um2 (4,200 um2 of standard cells)
bits behind clock gates           6,424 of 6,519
================================  =========

The outline came out at 93.15 x 153.9 um of core (14,336 um2; die 95.3 x 156.1 um). Scan swapped 6,517
flops into four chains of 1,629 to 1,630. After placement the partition has
29,541 standard cells besides the taps (22,944 RVT, 5,314 LVT, 1,283 SLVT, so 4.3%
SLVT), 4,857 um2 of them, at 53.7% utilization.

.. code-block:: text

   setup_wns_ps 15.4
   setup_tns_ps 0.0
   hold_wns_ps 19.1
   utilization_pct 53.67

The worst path is the table builder's square, from ``u_table_builder.scale_3[2]``
(an SDFHx1 driving 13 loads, 135 ps to its output) through two levels of
selection and a chain of 13 full adders into ``u_table_builder.product[11]``,
914.2 ps against 929.6 ps required. The layer loop's worst path, from
``u_decoder.d_column[4]`` through the column decode (a fan-out of 44) into the
min-finder's ``final_state``, had 22 ps of slack in the run before. The placed
netlist is equivalent to the RTL, and the early sign-off run passed on the placed
DEF. Clock tree, hold repair and routing were not run.
