MBIST netlist simulation
========================

The MBIST controller at the top (``mbist_ctrl``) runs March C- on all 88
macros at once, one operation a ``clk`` cycle, broadcast through the spine to
each partition's ``mbist_`` bus. A partition holds 11 macros (``u_post0`` to
``u_post3`` and ``u_v2c0`` to ``u_v2c3``, 64 x 64, ``u_chk0`` and ``u_chk1``,
128 x 64, and ``u_mix``, 256 x 32). Every element walks the 256 addresses, and a
macro ignores the addresses above its depth.

==========  =========  ========================  ==========
element     order      operations an address     operations
==========  =========  ========================  ==========
1           up         write 0                   256
2           up         read 0, write 1           512
3           up         read 1, write 0           512
4           down       read 0, write 1           512
5           down       read 1, write 0           512
6           up         read 0                    256
==========  =========  ========================  ==========

From the RTL, a run takes 2,580 ``clk`` cycles from the edge that takes the
start to the edge that sets done. These are 8 cycles in which the controller
watches the channels, 2,560 operations, 10 cycles in which the last read is
repeated so that every compare comes back through the spine, and 2 cycles to
the first ``clk`` cycle of the next ``axi_clk`` cycle, where the status may
change. At 1 GHz that is 2.58 us. The simulation confirms the part that the
partitions see. The top testbench counts the cycles with ``mbist_en`` at every
partition pin, and each of the eight showed 2,570 cycles in one stretch, 1,280
writes and 1,290 reads. The watch and verdict cycles are inside the controller
and were not measured.

What ran
--------

The checks ran on the final netlists, the partition's ``build/channel/final.v``
alone and the top's ECO netlist with the partition's netlist in all eight
placements, at commit d0d63af. They are four-state runs from unknown state with
the kit's cell models (timing off) and the behavioural macro models.

* The partition testbench drives the ``mbist_`` bus as the controller does and
  expects ``mbist_fail`` to stay 0.
* The top testbench starts from AXI as software does (CHAN_ENABLE 0, CHAN_BUSY
  polled to 0, MBIST_CTRL written 1 and polled until running falls with done
  set), then reads MBIST_FAIL.
* With ``+start=tap`` it starts from the TAP as a tester does, with no AXI
  access before the run. It moves the TAP to Test-Logic-Reset and loads
  MBIST_START (0b0010, the instruction register captures 0b0001), scans a 1
  into its one-bit register and passes Update-DR. It then loads MBIST_STATUS
  (0b0011) and scans its 12 bits until running is 0 and done is 1, takes pass
  and the fail bits from that scan, and checks them against MBIST_CTRL and
  MBIST_FAIL read over AXI.

The planted fault is the model of 64 x 64 macro with one stuck-at cell:
address 37, bit 21 stuck at 0 in ``u_v2c1``, alone and in partition 5 of the
top, started from AXI and from the TAP.

Results
-------

``make check-mbist check-mbist-bad`` (``make signoff`` runs both through its
simulation checks):

==========================  ==========  ==========================================  =========
run                         start       read back                                   time
==========================  ==========  ==========================================  =========
partition, 11 macros        bus driven  2,560 operations, ``mbist_fail`` 0          2 s
top, 88 macros              AXI         MBIST_CTRL 0xA (done, pass), MBIST_FAIL 0   7 s
top, 88 macros              TAP         MBIST_STATUS 0x00A, AXI agrees              7 s
partition, stuck cell       bus driven  ``mbist_fail`` 1, fails as it must          16 s, all 3
top, stuck cell in part. 5  AXI         MBIST_CTRL 0x2 (done), MBIST_FAIL 0x20
top, stuck cell in part. 5  TAP         MBIST_STATUS 0x202, AXI agrees
==========================  ==========  ==========================================  =========

Times include building each simulation, and the three bad runs ran as one
target in 16 s. Lines from the logs:

.. code-block:: text

   MBIST_STATUS 0x00a (running 0 done 1 refused 0 pass 1) after 16 scans, fail bits 0x00
   MBIST_CTRL 0x0000000a, MBIST_FAIL 0x00 read from AXI after the run
   MBIST cycles: mbist_en at every partition pin for 2570 clk cycles (1280 writes, 1290 reads), from 75 to 2644 cycles after the start request began
   MBIST PASS: 88 macros, every MBIST_FAIL bit 0, started from the TAP

   fault: mbist_top_tb.dut.u_chan5.u_v2c1.u_macro address 37 bit 21 stuck at 0
   MBIST_STATUS 0x202 (running 0 done 1 refused 0 pass 0) after 16 scans, fail bits 0x20
   MBIST FAIL: partitions failing: 5

   fault: mbist_channel_tb.dut.u_v2c1.u_macro address 37 bit 21 stuck at 0
   MBIST FAIL: mbist_fail 1, first set after operation 848; the operations before it:
     842: read 1 at address 37 (element up r1 w0)

The stuck cell is first read in element 3 (operation 842, read 1 at address 37),
and the flag is seen a few operations later, as the partition's compare
pipeline gives it.

================================  ====================  ==========================
                                  before                after
================================  ====================  ==========================
top run started from              AXI only              AXI and TAP
planted fault seen from           AXI only              AXI and TAP
operations checked at the pins    no                    2,570 cycles, every partition
================================  ====================  ==========================

Not run
-------

The runs have no cell or wire delays, so MBIST at speed rests on the sign-off
timing of the MBIST paths, not on these simulations. Only one fault was
planted (a stuck-at 0 in one 64 x 64 macro). No other fault model, and no fault
in a 128 x 64 or 256 x 32 macro, was simulated on the netlist. A refused start,
a start from the TAP and AXI together and a core reset during a run are covered
by the top testbench's ``+test=mbist``, which sign-off also runs on the top's
synthesized and final netlists with the partitions as RTL, not by these checks. The 8 watch cycles and the verdict cycles were taken
from the RTL.

The command that repeats it::

   make check-mbist check-mbist-bad
