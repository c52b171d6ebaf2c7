Hand-off SDC without the sign-off helper
========================================

Both levels' SDC files source the sign-off installation's port-budget helper and
count each budget from ``at_mean_arrival CLOCK``, so a chip team's timer could not
read the SDC that ``make views`` copied. From commit ca607a5, ``make views`` writes
each level's SDC in the modes func, shift and capture instead. A session loads the
routed layout with sign-off's own SS parasitics
(``build/signoff/LEVEL/parasitics/SS.spef``) and the SS Liberty, sets
``SIGNOFF_MODE`` to the mode, and runs the SDC command by command. Each call of the
helper is replaced by the words it returned, and each block that holds only under
``SIGNOFF_MODE`` is written without its condition. Comments stay as they are, so
every exception keeps its reason.

The flop libraries are read through copies in ``build/viewcheck/lib/`` whose clock
gates' output arcs have no ``when`` condition. With the kit's own files the
partition's shift mode picked another register
(``u_mbist_port.read128_pending$_DFF_P_/CLK``), because OpenSTA passes no clock edge
through a gate whose test enable is held at 1. The copies are byte for byte the
ones that sign-off reads. With the project's own extraction in place of sign-off's
SPEF, the partition's functional mode also picked another register
(``u_mbist_port.data128[70]$_DFFE_PP_/CLK``).

Only SS is loaded, so the helper picked the register nearest the SS mean. Every
pin below is also the one in sign-off's own SS constraints (``effective.sdc`` of
run top 14 and of a capture-mode sign-off run in ``build/signoff/cap_top`` and
``cap_ch``). At FF sign-off picks its own pin, in the top's functional mode
``u_concentrator.beat_data[310]$_DFFE_PP_/CLK`` for ``clk``.

============  ========  =========================================================
level         mode      reference pin at SS
============  ========  =========================================================
partition     all       ``u_table_builder.table_entry[9]$_DFFE_PP_/CLK`` (clk)
top           func      ``u_spine0.skid_word[18]$_DFFE_PP_/CLK`` (clk),
                        ``u_axi_regs.aw_full$_SDFF_PP0_/CLK`` (axi_clk),
                        ``u_jtag_tap.instruction[0]$_DFFE_PN1P_/CLK`` (tck)
top           shift     ``u_concentrator.beat_data[1528]$_DFFE_PP_/CLK`` (tck)
top           capture   ``u_concentrator.beat_data[1528]$_DFFE_PP_/CLK`` (tck)
============  ========  =========================================================

Check
-----

``make check-views-sdc`` times each routed level and mode at SS twice, once with
the project's SDC and once with the written one, in sessions of their own on the
same layout, parasitics and Liberty, and compares the worst setup and hold slack.
The figures below are from ``make views``, ``make check-views-sdc`` and ``make
check-views-sdc-bad`` at ca607a5 on the 1.0 build, with the partition's outputs
held by ``-o`` so that no partition rule could run. The capture SDC files were
not yet committed then. They were the same from the start of the run to its end,
and they are the files that f29fc58 committed (SHA-256 ``e81537ac...`` for the
partition and ``aef5dd54...`` for the top).

============  ========  ================  ================  ================  ================
level         mode      setup, own (ps)   setup, hand-off   hold, own (ps)    hold, hand-off
============  ========  ================  ================  ================  ================
partition     func      31.122            31.122            25.855            25.855
partition     shift     996.517           996.517           25.855            25.855
partition     capture   996.517           996.517           25.855            25.855
top           func      42.229            42.229            27.889            27.889
top           shift     456.563           456.563           19.848            19.848
top           capture   456.563           456.563           19.848            19.848
============  ========  ================  ================  ================  ================

Every pair agrees to the last digit, and the check ends with ``CHECK PASS hand-off
SDC: 6 levels and modes agree with the project's SDC at SS``. The func and shift
figures are also sign-off's own SS figures of runs 10 and top 14.

The check is seen to fail. The written functional SDC of the partition with the
sense inputs' budget raised from 500 to 950 ps gives:

.. code-block:: text

   FAIL handoff sdc ldpc_channel-func setup: 31.122 ps with the project's SDC, -270.862 ps with the hand-off SDC

and a report that is not there gives ``FAIL handoff sdc ldpc_channel-func:
build/viewcheck/bad/missing.rpt is missing``. A first run of the check also
failed for real, on the top's capture mode (setup 456.563 ps against -125.039
ps): the capture SDC was edited between the writing of its hand-off copy and the
timing (the bound from ``clk`` to ``tck`` went from 1,000 to 10,000 ps). The
figures above come from the run after it.

The top's Liberty is now also written in scan shift
(``sardoal_ldpc_shift_SS.lib``, ``_TT.lib``, ``_FF.lib``), one mode and corner a
session, with ``scan_en`` free. Its scan ports have setup and hold arcs against
``tck``.

Not checked: timing with the hand-off SDC at TT and FF, and a reading of the
hand-off files by any timer other than OpenROAD's.
