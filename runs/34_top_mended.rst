Top with the RTL of issue 31
============================

Run 34 took ``ctu_top`` with two RTL mends (a UIO head that passes its port's flexible turn whenever it
loses pass 2, and a timeout block that keeps the reports only of a stalled port and takes them back
through a recall register of their own) from synthesis to GDS in the grown die, on run 30's bank views,
at 12 threads, and then ran ``signoff run`` on it. The repair stage ran with no round
(``FLOW_TOP_REPAIR_ROUNDS=0``), as in run 33. The first start of global routing stopped after 22 minutes
with GRT-0183 (heap underflow during 3D maze routing) on ``net21369``, a net that the stock
``repair_design`` had just buffered; the flow of commit 077aec6 leaves the stock repair to the top's
post hook, which repairs setup, hold, setup with 20 ps of margin and then slew, with an incremental
route after each, and the stage was started again from the clock tree's database.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 5 min
     - 99,952 cells (98,671 in run 33)
   * - floorplan and placement
     - 18 min
     - 81,270 um² with banks and SRAMs (83%; run 33: 82%)
   * - clock tree and its setup repair
     - 17 min
     - setup -5.1 ps (run 33: -30.8 ps), hold -41.6 ps (hold is repaired at global routing)
   * - global routing and its repairs
     - 22 min to GRT-0183, then 1 h 2 min
     - no overflow, 33.81% of the resources, 1,132,583 um before the repairs; setup +20.1 ps and hold
       -1.8 ps on the global-route parasitics in the flow's mode
   * - detailed routing
     - 2 h 18 min
     - six passes (48,287, 7,811, 5,697, 220, 9, 0 violations), 934,475 um, 1,358,958 vias, 29.4 GB
       peak
   * - repair with no round, fill, finish and GDS
     - about 20 min
     - ``6_final.gds``; setup -17.1 ps at 40 endpoints and hold -4.4 ps at 1 on the flow's extraction

Global routing
--------------

The post hook's first setup repair took setup from 1,282 violating endpoints to +0.3 ps in 4 minutes.
Hold repair found 3,239 endpoints (run 33: 3,587) and took them to the 10 ps margin with 636 more hold
buffers, 3,177 delay cells in all, in 28 minutes. The setup repair after it, with 20 ps of margin,
started at -16.1 ps over 2,338 endpoints under the margin and reached +20.1 ps in 8 minutes, and the
last ``repair_design`` mended 65 slew violations with 78 buffers, after which hold read -1.8 ps:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 1132583 um
   [INFO RSZ-0094] Found 1282 endpoints with setup violations.
   [INFO RSZ-0046] Found 3239 endpoints with hold violations.
   [INFO FLW-0972] 3177 delay cells after hold repair
   [INFO RSZ-0094] Found 2338 endpoints with setup violations.
   [INFO RSZ-0034] Found 65 slew violations.
   worst slack max 20.08
   worst slack min -1.77

Run 33 reached only +5.7 ps with the same margin, starting its margin pass at -43.5 ps; here the
clock tree's setup repair already ended at -5.1 ps.

Detailed routing and the repair stage
-------------------------------------

On the routed database's own extraction setup read 37.2 ps worse than on the global-route parasitics
(run 33: 50.1 ps), and the misses shrank from 1,410 endpoints to 40:

.. code-block:: text

   repair: round 1, setup -17.1 ps at 40 endpoints, hold -4.4 ps at 1 endpoints, 0 partition
     inputs under 20 ps of hold, 49 pins over 320 ps of slew, 0 of 2744 port registers outside 379.0
     to 465.3 ps

Most of the 49 pins over the slew limit are loads of ``net19291`` (114 loads on the placement buffer
``place19292``, a ``BUFx24``), at up to 355.6 ps; the port 1 ordered FIFO's tail clock-gate enable
(``g_port[1].u_ingress.u_ordered.u_tail_gate.enable``, a ``NOR2x1`` with four loads) reads 348.3 ps at
the gate's ``ENA``. No port register lies outside the port window. The stage ran with no round, so it
reported and filled only.

Sign-off
--------

``signoff run`` at 12 jobs took 93 minutes and ended ``SIGNOFF OPEN``: 24 checks passed (DRC, LVS,
IR drop 1.21%, power 234.2 mW, equivalence, gate-level simulation, crossings, bench, coverage, mutants
and ``levels`` among them), and ``size``, ``slack``, ``clocks``, ``electrical``, ``goals`` and
``record`` stayed open under their pending rows, none of them failing outside one:

.. code-block:: text

   fail setup/func/SS: -0.017098 ns, g_port[1].u_ingress.u_ordered.tail_valid$_SDFF_PN0_/QN to
     g_port[1].u_ingress.ordered_tail_pointer[6]$_DFFE_PP_/D; 40 of 42169 endpoints miss, by 0.1906 ns in all
   fail hold/func/FF: -0.00443 ns, g_port[0].u_ingress.u_request.out_data[0]$_DFFE_PP_/QN to
     g_port[0].u_posted_queue.u_ram.u_macro/wdata_in[0]; 1 of 42163 endpoints miss
   fail slew/func/SS: 18 pins over; worst g_port[1].u_ingress.u_ordered.u_tail_gate.u_cell/ENA 0.3483 ns
   fail slew/func/FF: 42 pins over; worst _096780_/A2 0.3556 ns
   fail slew/func/TT: 63.483 ps (at most 60), u_retire.g_port[2].count[7]$_SDFFE_PN0P_/CLK; 4 of 20445 pins over
   fail cells: 91232 cells (at most 48000), buffers and ties aside; 32000 planned
   figures: synth_cells=99944 utilisation_pct=83.3 power_mw=234.22 ir_drop_pct=1.21
     setup_slack_ns=-0.017098 hold_slack_ns=-0.00443 clock_skew_ns=0.079748 port_skew_ns=0.042112
     clock_slew_ps=63.483

The ``levels`` check passes now that the bank's sign-off has run again on the current RTL and bench
(``SIGNOFF PASS``, with run 30's layout figures). Coverage reads 99.5% of lines and 99.5% of branches,
and mutants 29 of 30 and 19 of 20. The new survivor, 15, turns the recall registers' round robin at a
port's queue (``first_from`` in ``rtl/ctu_timeout.sv``) into a fixed priority by bank; no test has two
banks recall reports of one port at the same time, so it stands as a listed miss. Survivor 92 is the
egress clock-gate term that the README names.

Own checks
----------

.. code-block:: text

   PASS SLVT 12.2% (13144 of 107632 cells), at most 32%
   PASS channel u_bank0 to u_bank1: 10.08 um, at most 12 um
   PASS channel u_bank2 to u_bank3: 10.08 um, at most 12 um
   PASS die 274.104 x 356.400 um, height over width 1.3002, target 1.3 within 0.01
   PASS clock insertion: 426.8 ps, at most 595 ps      (SS)
   PASS clock skew: 82.2 ps, at most 100 ps            (SS)
   PASS clock insertion: 285.6 ps, at most 595 ps      (FF)
   PASS clock skew: 69.5 ps, at most 100 ps            (FF)
   FAIL flat setup func slow: worst slack -17.1 ps
   PASS flat hold func slow: worst slack 21.9 ps
   PASS flat setup shift slow: worst slack 425.1 ps
   PASS flat hold shift slow: worst slack 24.9 ps
   PASS flat setup func fast: worst slack 161.0 ps
   FAIL flat hold func fast: worst slack -4.4 ps
   PASS flat setup shift fast: worst slack 621.2 ps
   FAIL flat hold shift fast: worst slack -4.4 ps

The scan check shifted all 24 chains on the signed netlists (``scan_shift ctu_top: 24 chains, 49691
scan flops, all passed``), and the lookup latency is 7 cycles at every bank. Flat timing agrees with
sign-off's setup and hold rows.

.. image:: 34_top_route.png
   :width: 600

The routed top of this run (``6_final.gds``, drawn by ``flow/scripts/layout_image.py``).
