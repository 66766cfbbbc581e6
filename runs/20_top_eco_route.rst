Top through its ECO stage
=========================

Run 20 built the top again from its floorplan at commit d8310a6, which keeps the tie cells that run 19
lost, at 12 threads, and took it through the ECO stage and finish for the first time with the full
reroute of commit 1792719. The ECO stage also sized clock drivers against the clock slew limit at the
typical corner (commit 8043526). The bank was not rebuilt; its ECO stage ran again with the new
scripts, made no edit and wrote the same database, so its views stood.

Floorplan, placement and tree
-----------------------------

The floorplan kept rows in the band from 120.53 to 223.99 um and removed 892 rows and 1,784 taps; the
390 ties (124 low, 266 high) stayed. Placement reached 71,849 um² (79%), with a largest legalization
move of 125.2 um. The tree's report at SS with placement parasitics, after the setup repair:

.. code-block:: text

   [INFO FLW-0965] top flops at 438.6 ps mean, bank clock pins aimed at 255.6 ps
   [INFO FLW-0966] u_bank2/clk by its own buffer on clknet_0_clk, 135.3 ps at its driver, 127.3 um away
   [INFO FLW-0970] clock arrival free flops    6892 pins  min  427.7  mean  441.3  max  475.4 ps
   [INFO FLW-0970] clock arrival gated flops   9164 pins  min  393.4  mean  438.7  max  480.3 ps
   [INFO FLW-0970] clock arrival clock gates    312 pins  min  264.0  mean  356.6  max  395.5 ps
   [INFO FLW-0970] clock arrival srams            8 pins  min  461.2  mean  469.5  max  474.6 ps
   [INFO FLW-0970] clock arrival bank pins        4 pins  min  236.2  mean  250.3  max  266.7 ps
   worst slack max -0.29
   worst slack min -71.09

Global and detailed route
-------------------------

Global routing ended without overflow at 30.34% of the resources (940,525 um) in 62 minutes. Repair
found 2,519 setup and 2,834 hold endpoints and reported 2,327 hold buffers; the routed database holds
5,375 cells named as hold buffers, 1,839 of them driving another. By the first cell each drives, 562
stand before the ingress request registers and 526 before the ingress completion registers, whose
stream inputs have a minimum input delay of zero at the mean clock arrival. The stage left setup at
+0.04 ps and hold at +9.23 ps in the flow's mode.

Detailed routing took 1 h 28 min at 12 threads (peak 26.1 GB) and ended with no violation after five
passes (38,235, 6,505, 4,934, 200, 0), 797,141 um of wire and 1,011,667 vias.

ECO stage
---------

On the extracted wires, read for each corner:

.. code-block:: text

   eco: 2 nets over 320.0 ps
   eco: net14495 split, 56 of 113 loads behind eco_place14496 at 217.15135714285714 170.18678571428572
   eco: net11993 split, 66 of 133 loads behind eco_place11994 at 141.85227272727275 128.2540909090909
   eco: 3 clock drivers over 57.0 ps at the typical corner, of 16246 register clock pins
   eco: clock clknet_leaf_257_clk_regs 57.5 ps typical, driver BUFx12_ASAP7_75t_L -> BUFx12f_ASAP7_75t_L, slow 80.6 -> 79.0 ps against 79.8
   eco: clock clknet_leaf_263_clk_regs 59.1 ps typical, driver BUFx12_ASAP7_75t_L -> BUFx16f_ASAP7_75t_L, slow 81.3 -> 66.5 ps against 78.3
   eco: clock clknet_leaf_238_clk_regs 60.2 ps typical, driver BUFx12_ASAP7_75t_L -> BUFx16f_ASAP7_75t_L, slow 82.6 -> 67.8 ps against 78.3
   eco: 461 endpoints under the setup margin
   eco: worst setup slack -0.0 ps after repair
   eco: 12 endpoints under the hold margin
   eco: 304 cells new, resized or moved, 748 nets on them
   eco: wires of 84477 nets taken out

Setup repair resized 340 cells (99 up, 241 threshold swaps). In run 19, whose routed top differs only
in detail, the same clock step found the leaf at 60.2 ps that failed sign-off's ``clocks`` check.

The message's "-0.0 ps" was the worst slack in seconds: the repair, held to sizing and threshold swaps,
had stopped at -20.5 ps over 56 endpoints. Commit 2acec3a prints it in ps and lets the repairer use
all its moves, with 5 ps of margin at the top; it has not run yet.

Every signal wire was then taken out and routed again from the kept guides in the stage's own session:
five passes (37,970, 6,321, 4,988, 201, 8) to no violation in about 1 h 30 min at 12 threads, and
no antenna violation. On its extraction setup was -14.16 ps and hold +3.61 ps in the flow's mode.
Finish and GDS took 4 minutes.

Sign-off
--------

``signoff run`` at 10 jobs took 47 minutes and ended:

.. code-block:: text

   SIGNOFF FAIL ctu_top (not signed off): 22 passed; failed: gatesim, ir, clocks, electrical;
   open: size, slack, goals, record

``gatesim``, ``ir``, ``clocks`` and ``electrical`` failed only because nothing fails under their pending
rows any more, and the rows are removed: every gate-level test passes on the final netlist, the static
drop is within its limit, the clock slew is within 60 ps at TT, and no pin is over the slew limit. The
one timing miss:

.. code-block:: text

   OPEN  slack   setup/func/SS: -0.014158 ns, g_port[1].u_containment.fenced/QN to
                 g_port[3].u_ingress.u_ordered.out_data[44]/D; 52 of 33774 endpoints miss, by 0.2606 ns in all

The path runs through 22 SLVT cells, eight of them placement and repair buffers, from port 1's fence
flag to port 3's ordered output register; its capture flop is clocked 51 ps before its launch flop.
Hold passed at every corner and mode. ``lvs``, ``drc`` (189 of 945 windows), ``equiv``, ``rtl``,
``structure``, ``crossings``, ``power``, ``routing``, ``mutants`` (survivor 92, the egress clock-gate
term already listed) and ``levels`` passed; ``size`` and ``goals`` stay open on their standing rows.
Sign-off folder: ``build/signoff/ctu_top`` (not committed).

Own checks
----------

``make -k signoff-checks`` ran beside the sign-off, once its netlists and parasitics were written:

.. code-block:: text

   scan_shift ctu_top: 24 chains, 45150 scan flops, all passed
   PASS reset_x: no control output unknown after rst_n and presetn
   FAIL utilization 55.2% (8177 of 14801 um2, 49574 instances), target 53% within 2 points
   PASS channel u_bank0 to u_bank1: 10.06 um, at most 12 um
   PASS die 264.924 x 344.520 um, height over width 1.3004, target 1.3 within 0.01
   PASS SLVT 8.6% (7167 of 83781 cells), at most 32%
   FAIL clock skew: 112.3 ps, at most 100 ps          (slow; insertion 480.4 ps)
   PASS clock skew: 83.5 ps, at most 100 ps           (fast; insertion 309.2 ps)
   FAIL flat setup func slow: worst slack -14.2 ps
   FAIL flat hold func fast: worst slack -7.6 ps      (u_crossbar.xin_index[28] to u_bank3/in_index[4])
   FAIL flat hold shift fast: worst slack -7.6 ps

``check-lookup-latency`` ran before the sign-off had written its report and failed on the missing file;
run again after it, it passed (7 cycles at every bank). At the slow corner the bank clock pins arrive
from 185.6 ps (``u_bank2``, whose buffer stands 127 um away) to 240.7 ps, so the banks' flops span
398 to 480 ps against the top's 368 to 451 ps. Flat hold at FF misses on crossbar outputs into bank 3,
which the top's run with the bank's views passes: the top's ECO hold margin of 2 ps does not cover the
difference between the views and flat timing at the bank inputs.

Layout
------

.. image:: 20_top_route.png

The routed top after its ECO stage (``6_final.gds`` of this run, drawn by ``flow/scripts/layout_image.py``).
