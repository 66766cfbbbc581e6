Top with the RTL of issue 27
============================

Run 33 took ``ctu_top`` with three RTL mends (a UIO head that passes its port's flexible turn while
pass 1 holds every bank that offers UIO tags, the timeout block's tag bits for the reports of a port
whose queue is full, and reset synchronizers kept through synthesis) from synthesis to GDS in the grown
die, on run 30's bank views, at 12 threads with the flow of commit 526aaff, and then ran ``signoff
run`` on it. That flow gives the leaves that take the queue SRAMs' clock pins ``BUFx16f`` and keeps
20 ps of margin in the setup repair after hold repair at global routing. The repair stage ran with no
round (``FLOW_TOP_REPAIR_ROUNDS=0``), since each round's incremental route has stopped on DRT-1231 and
a retry would not have ended in the session. A first start of this run, with another form of the UIO
mend that put the check in series with the allocator's grant path, was stopped in its clock tree's
setup repair at -169 to -184 ps (commit message of 2cd938d).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 5 min
     - 98,679 cells (72,941 in run 31); 20,369 flops, of which about 4,100 are the timeout block's tag
       bits
   * - floorplan and placement
     - 16 min
     - 79,836 um² with banks and SRAMs (82%; run 31: 78%)
   * - clock tree and its setup repair
     - 23 min
     - setup -30.8 ps, hold -60.9 ps (hold is repaired at global routing); four SRAM leaves on
       ``BUFx16f``
   * - global routing and its repairs
     - 1 h 37 min
     - no overflow, 34.33% of the resources, 1,142,979 um; setup +5.7 ps and hold +5.7 ps on the
       global-route parasitics in the flow's mode
   * - detailed routing
     - 2 h 18 min
     - six passes (48,705, 7,920, 6,234, 238, 5, 0 violations), 949,952 um, 1,352,687 vias, 28.0 GB
       peak
   * - repair with no round, fill, finish and GDS
     - 10 min
     - ``6_final.gds``; setup -44.4 ps at 1,410 endpoints and hold -10.2 ps at 29 on the flow's
       extraction

Global routing
--------------

Setup on the global-route parasitics started the repair at -43.5 ps over 1,788 endpoints, worst at
one of the timeout block's tag bits, and the repair ended at -1.0 ps at two endpoints in 11 minutes.
The hold repair found 3,587 endpoints (run 32: 2,639) and took them to the margin with 3,487 delay
cells in 33 minutes. The setup repair after it, with 20 ps of margin, found 975 endpoints under the
margin and ended at +5.7 ps after 35 minutes, short of the margin:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 1142979 um
   [INFO RSZ-0094] Found 1788 endpoints with setup violations.
   [INFO RSZ-0046] Found 3587 endpoints with hold violations.
   [INFO FLW-0972] 3487 delay cells after hold repair
   [INFO RSZ-0094] Found 975 endpoints with setup violations.
   worst slack max 5.70
   worst slack min 5.68

Detailed routing and the repair stage
-------------------------------------

Detailed routing took 36 minutes longer than run 32's and needed more violations cleared in each pass
(run 32: 35,323, 5,566, 3,732, 152, 7, 0). On the routed database's own extraction, setup read
50.1 ps worse than on the global-route parasitics, against 32.2 ps in run 32, so the margin of the
setup repair did not cover the gap:

.. code-block:: text

   repair: round 1, setup -44.4 ps at 1410 endpoints, hold -10.2 ps at 29 endpoints, 0 partition
     inputs under 20 ps of hold, 49 pins over 320 ps of slew, 0 of 2738 port registers outside 396.9
     to 483.2 ps

Most of the 49 pins over the slew limit are loads of one net of the timeout block's tag bits
(``net18046``, 94 loads on a ``BUFx10``), at up to 358.2 ps; the worst is the wire buffer of the scan
input ``scan_in[2]`` (``wire6154/A``, 370.7 ps), and an inverter that drives a bank input
(``_104054_``, to ``u_bank3/xin_hdr[76]``) reads 353.7 ps. No port register lies outside the port
window. The stage ran with no round,
so it reported and filled only.

Sign-off
--------

``signoff run`` at 12 jobs took 64 minutes and ended ``SIGNOFF FAIL``: 22 checks passed (DRC, LVS,
IR drop 1.02%, power 234.2 mW, equivalence, gate-level simulation, bench, coverage and mutants among
them), ``crossings``, ``clocks`` and ``levels`` failed, and ``size``, ``slack``, ``electrical``,
``goals`` and ``record`` stayed open under their pending rows:

.. code-block:: text

   fail setup/func/SS: -0.044444 ns, g_port[2].u_ingress.u_ordered.out_valid$_SDFF_PN0_/QN to
     g_port[2].u_ingress.u_uio.out_data[22]$_DFFE_PP_/D; 1410 of 42017 endpoints miss, by 26.31 ns in all
   fail hold/func/FF: -0.010211 ns, g_port[3].u_posted_queue.staged_snapshot[0]$_DFF_P_/QN to
     g_port[3].u_posted_queue.release_snapshot[0]$_DFF_P_/D; 30 of 42011 endpoints miss
   fail slew/func/SS: 47 pins over; worst wire6154/A 0.3707 ns (at most 0.32), _104054_/Y 0.3537 ns
   fail slew/func/TT: 81.829 ps (at most 60), g_port[1].u_posted_queue.release_snapshot[8]$_DFF_P_/CLK;
     5 of 20369 pins over
   fail pending/port_skew/func/SS/clk: nothing fails under the pending row: remove the row
   fail pending/reset/rst_n: nothing fails under the pending row: remove the row
   fail ctu_bank: build/signoff/ctu_bank/report.json says PASS, but changed since: rtl/ctu_reset_sync.sv,
     rtl/ctu_allocator.sv, rtl/ctu_timeout.sv
   figures: synth_cells=98671 logic_cells=89544 registers=20369 utilisation_pct=83.2 power_mw=234.22
     ir_drop_pct=1.02 setup_slack_ns=-0.044444 hold_slack_ns=-0.010211 clock_skew_ns=0.069824
     port_skew_ns=0.031555 clock_slew_ps=81.829

The reset crossing now finds both synchronizers, so its pending row went; so did the port skew row,
since every port register lies within the limit (31.6 ps against 47.15). The TT clock-pin slew moved
from the SRAM leaves of run 32 to five pins of port 1's posted queue at 81.8 ps. The ``levels`` check
fails because the bank's bench compiles the top's RTL with the unit bench, and three of those files
changed after the bank's run 30 sign-off; the bank's own RTL, layout and views are unchanged, and a
pending row now names this.

.. image:: 33_top_route.png
   :width: 600

The routed top of this run (``6_final.gds``, drawn by ``flow/scripts/layout_image.py``).

Own checks
----------

.. code-block:: text

   PASS SLVT 9.8% (10398 of 106061 cells), at most 32%
   PASS channel u_bank0 to u_bank1: 10.08 um, at most 12 um
   PASS channel u_bank2 to u_bank3: 10.08 um, at most 12 um
   PASS die 274.104 x 356.400 um, height over width 1.3002, target 1.3 within 0.01
   PASS clock insertion: 447.0 ps, at most 595 ps      (SS)
   PASS clock skew: 74.6 ps, at most 100 ps            (SS)
   PASS clock insertion: 290.2 ps, at most 595 ps      (FF)
   PASS clock skew: 60.1 ps, at most 100 ps            (FF)
   FAIL flat setup func slow: worst slack -44.4 ps
   PASS flat hold func slow: worst slack 21.9 ps
   PASS flat setup shift slow: worst slack 442.1 ps
   PASS flat hold shift slow: worst slack 21.9 ps
   PASS flat setup func fast: worst slack 184.4 ps
   FAIL flat hold func fast: worst slack -10.2 ps
   PASS flat setup shift fast: worst slack 627.1 ps
   PASS flat hold shift fast: worst slack 3.9 ps

The clock-tree check passes at both corners for the first time since the mended RTL. The scan check
shifted all 24 chains on the signed netlists (``scan_shift ctu_top: 24 chains, 49615 scan flops, all
passed``). Flat hold in shift mode at FF reads +3.9 ps, where sign-off's hold row reads -10.2 ps in
shift as in func; the difference was not traced.
