Top routed with the mended RTL
==============================

Run 32 took run 31's clock-tree database of ``ctu_top`` (the mended RTL in the grown die, on run 30's
bank views, same machine and build folder) through global routing again, detailed routing, the repair
stage and GDS, at 12 threads with the flow of commit 0c0ac7e, and then ran ``signoff run`` on it. It is
the first routed top with the mended RTL and the first in the grown die. Its synthesis, placement and
clock tree are run 31's.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - global routing and its repair
     - 1 h 12 min
     - no overflow, 29.84% of the resources, 975,482 um; setup +0.5 ps and hold +9.5 ps on the
       global-route parasitics in the flow's mode
   * - detailed routing
     - 1 h 42 min
     - six passes (35,323, 5,566, 3,732, 152, 7, 0 violations), 825,561 um, 1,020,271 vias, 24.7 GB
       peak
   * - repair, round 1
     - 48 min, stopped
     - edits read +5.3 ps on the extraction; the incremental route stopped with DRT-1231
   * - repair with no round, fill, finish and GDS
     - 9 min
     - ``6_final.gds``; setup -31.7 ps at 224 endpoints and hold -2.4 ps at 1 on the flow's extraction
   * - views
     - 2 min
     - LEF abstract (274.104 x 356.4 um, 1,892 pins), Liberty at SS and FF, GDS

Global routing
--------------

The stage repeated run 31's as far as that went: the setup repair started at -20.9 ps over 487
endpoints and ended at -0.1 ps at one, and the hold repair found 2,639 endpoints and took them to
+10.0 ps with 2,376 delay cells in 27 minutes. The setup repair after it found nothing to do.

Detailed routing and the repair stage
-------------------------------------

On the routed database's own extraction, setup read 31.7 ps worse than on the global-route
parasitics:

.. code-block:: text

   repair: round 1, setup -31.7 ps at 224 endpoints, hold -2.4 ps at 1 endpoints, 0 partition inputs
     under 20 ps of hold, 3 pins over 320 ps of slew, 1 of 2736 port registers outside 367.8 to 454.1 ps

The three pins over the slew limit are port nets: ``input408/A``, the input buffer of
``apb_pwdata[12]``, at 387.5 ps, and the output buffers of ``apb_prdata[16]`` and ``apb_prdata[19]``
at 330.1 and 327.8 ps. The APB pins lie on the south edge, about 125 um below the band that holds the
top's rows. The round sized 169 cells (60 up, 109 by threshold) to +5.3 ps on the extraction, with one
hold buffer, one port register moved to an earlier clock net and the two output buffers upsized; the
input net has no driving cell in the database and was left. Its incremental route over the 467 nets
of the 155 changed cells stopped with DRT-1231 on ``g_port[2].u_posted_queue.release_hdr[100]/SE``, a
pin that the round had not touched, after two passes (3,937 and 1,877 violations) and 45 minutes. The
retry was stopped so that sign-off could run in this session, and the stage was run again with no
round (``FLOW_TOP_REPAIR_ROUNDS=0``), which reports, fills and writes the detailed route unchanged.

A session with the typical libraries on the same extraction read register clock pins up to 63.1 ps
against sign-off's 60 ps, on the leaf ``clknet_leaf_280_clk_regs`` (``BUFx12``, ten loads and the
clock pins of port 1's queue SRAM), with ``clknet_leaf_279_clk_regs`` at 59.7 ps. The 2,736 port
registers arrive between 286.4 and 342.9 ps there (mean 306.3 ps), inside the port skew limit. A trial
on the bank's database swapped leaf drivers to their SLVT cell of the same footprint: slew fell only
from 37.3 to 36.1 ps, since the wire sets it, so the swap was not kept.

Own checks
----------

.. code-block:: text

   PASS SLVT 7.7% (6192 of 80737 cells), at most 32%
   PASS channel u_bank0 to u_bank1: 10.08 um, at most 12 um
   PASS channel u_bank2 to u_bank3: 10.08 um, at most 12 um
   PASS die 274.104 x 356.400 um, height over width 1.3002, target 1.3 within 0.01

Sign-off
--------

``signoff run`` at 12 jobs took 54 minutes and ended ``SIGNOFF FAIL``: 23 checks passed (DRC, LVS,
IR drop 0.85% on VDD, equivalence, gate-level simulation, bench, coverage and mutants among them),
``crossings``, ``slack``, ``clocks`` and ``electrical`` failed, and ``size``, ``goals`` and ``record``
stayed open under their pending rows:

.. code-block:: text

   fail setup/func/SS: -0.031685 ns, g_link[0].u_link_sync.data_out$_DFF_P_/QN to
     u_retire.g_port[0].group_select[49]$_SDFFE_PN0P_/D; 224 of 33784 endpoints miss, by 1.07 ns in all
   fail hold/func/FF: -0.004424 ns, req0_hdr[40] to g_port[0].u_ingress.u_request.tail_data[40]$_DFF_P_/D
   fail slew/func/SS: 3 pins over; worst input408/A 0.3875 ns (at most 0.32), output1508/Y 0.3301 ns
   fail slew/func/TT: 63.114 ps (at most 60), u_retire.g_port[2].group_select[11]$_SDFFE_PN0P_/CLK; 7 of 16251 pins over
   fail port_skew/func/SS/clk: 0.047647 ns (at most 0.04715),
     g_port[3].u_posted_queue.g_snapshot[63].value[2]$_DFF_P_/CLK at 0.4356, mean 0.3879
   fail reset/rst_n: u_port_reset_sync.first_stage, u_port_reset_sync.sync_rst_n: matches no crossing
   figures: power_mw=222.82 setup_slack_ns=-0.031685 hold_slack_ns=-0.004424 synth_cells=72933

Synthesis merged the port reset synchronizer into the core's, since both take ``rst_n`` on ``clk``, so
the crossing entry's two names match nothing. The hold endpoint and the port register over the skew
limit are the two that the repair round mended before its route stopped.

The own checks on the signed netlists and parasitics:

.. code-block:: text

   scan_shift ctu_top: 24 chains, 45499 scan flops, all passed
   FAIL clock skew: 100.3 ps, at most 100 ps          (SS, insertion 432.8 ps)
   PASS clock skew: 73.4 ps, at most 100 ps           (FF, insertion 280.4 ps)
   FAIL flat setup func slow: worst slack -31.7 ps
   FAIL flat hold func fast: worst slack -1.0 ps      (u_crossbar.xin_valid[2] to u_bank2/in_error)
   FAIL flat hold shift fast: worst slack -1.0 ps

Flat hold at FF reads a bank input 1.0 ps short, where the bank's fast view gave every bank input at
least 20 ps of hold slack; the other flat results pass (shift setup, SS hold). The top's views
target wrote its LEF abstract, Liberty at SS and FF and GDS from this run's final database.

.. image:: 32_top_route.png
   :width: 600

The routed top of this run (``6_final.gds``, drawn by ``flow/scripts/layout_image.py``).
