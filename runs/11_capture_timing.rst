Run 11 and top 15: scan capture timed on the 1.0 layouts
=========================================================

Release 1.0 timed scan capture only as func mode, which holds at the partition
but not at the top: there ``scan_mode`` steers ``tck`` into both clock muxes, so
in capture the trees of ``clk`` and ``axi_clk`` carry ``tck`` without the
divider, and the TAP shares that clock. We added a mode ``capture`` at both
levels (``scan_mode`` 1, ``scan_en`` 0, every register on ``tck`` at 10 ns, 5%
OCV, ports around ``tck`` with 2 ns outside as in shift) and timed the routed 1.0
databases with it, unchanged, at commit f29fc58:

.. code-block:: text

   signoff run signoff/ldpc_channel.toml --only timing,crossings,lock --out build/signoff/cap_ch
   signoff run signoff/sardoal_ldpc.toml --only timing,crossings,lock --out build/signoff/cap_top

Both give SIGNOFF PARTIAL with every check that ran passing (10 of 10). The first
top run failed crossings on one unlisted crossing in capture, the divider's output
(on ``clk``) into the phase register and the AXI reset hold register (on
``tck``). The divider is off the chains and no capture pattern sets it, so the
crossing is listed as scheme ``other`` with that reason, and the constraints make
it an asynchronous input with no hold check. A bound of one core period failed
setup by 125 ps at SS, because func mode's hold repair put about 0.9 ns of
buffers on that wire between the divider's short tree and the core tree, so the
bound is one test period.

Worst paths in capture, from the runs' setup.rpt and hold.rpt:

==========  ======  =========  ====================================================
level       corner  slack      path
==========  ======  =========  ====================================================
partition   SS      +25.9 ps   hold, ``sns_bin[0]`` to its port register
partition   FF      +8.0 ps    hold, ``u_decoder.old_state[379]`` to ``[121]``
partition   SS      +996.5 ps  setup, ``rst_n`` to the reset synchronizer (bound)
top         SS      +19.8 ps   hold, ``sns6_bin[5]`` to partition 6's pin
top         FF      +8.0 ps    hold, ``sns2_cells[22]`` to partition 2's pin
top         SS      +456.6 ps  setup, ``trst_n`` to its ``clk`` synchronizer (bound)
==========  ======  =========  ====================================================

The partition's capture figures equal its func hold and its shift setup, since
its logic does not read ``scan_mode``. The top's equal its shift figures: the
worst hold paths are the sense inputs in both modes. Capture therefore passes on
the routed 1.0 databases, and no ECO was made.

The flat timing check (``make check-flat-timing``) now also runs capture. On the
same layouts it reads setup +460.0 ps and hold +1.8 ps at SS, hold +2.7 ps at FF,
the worst path a sense input into partition 2's tag register, which the top's own
timing sees at the partition pin.

Not run here: the capture mode inside the whole sign-off runs, which come with the
release 1.1 record.
