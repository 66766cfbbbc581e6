Top with rows in the band alone
===============================

Run 18's slew misses came from gates that placement had put in the rows below the channel between the
southern banks, from where they drove 120 um wires up to the band. Run 19 built the top again from its
floorplan (commit 49ac6a0) with rows only in the band, the pclk leaf cut of commit 821382e in its tree,
and the ECO stage of commits d4530bb and 65c548b. The bank was not rebuilt: its ECO stage ran again
with the new scripts, made no edit and wrote the same database, so its views stood.

The run is void for function. The floorplan script took out every placed cell outside the band, and
at that stage the 390 tie cells, which stand near the origin until placement, were among them; 382 nets
were left undriven. Sign-off found it (below), and commit d8310a6 takes out taps alone. Its physical
figures stand as a probe of the floorplan.

Floorplan, placement and tree
-----------------------------

The floorplan removed 892 rows and 2,174 cells (1,784 taps and the 390 ties). After placement, none of
77,266 standard cells lay outside the band (a count on ``3_place.odb``). Legalization moved the cells
that global placement had pulled toward the south pins by up to 125.1 um into the band.

The first tree stopped with EST-0104 in the pclk leaf cut, since the bank clock buffers had been made
in the database after the last estimate; the parasitics are now estimated again before the cut. The
tree's report at SS with placement parasitics, after the setup repair:

.. code-block:: text

   [INFO FLW-0965] top flops at 420.3 ps mean, bank clock pins aimed at 237.3 ps
   [INFO FLW-0967] clknet_4_14__leaf_pclk: 9 sinks over 30.8 um in 2 groups
   [INFO FLW-0970] clock arrival free flops    6892 pins  min  400.8  mean  418.8  max  443.9 ps
   [INFO FLW-0970] clock arrival gated flops   9164 pins  min  385.8  mean  423.5  max  488.3 ps
   [INFO FLW-0970] clock arrival clock gates    312 pins  min  256.8  mean  342.2  max  405.4 ps
   [INFO FLW-0970] clock arrival srams            8 pins  min  445.1  mean  448.6  max  451.4 ps
   [INFO FLW-0970] clock arrival bank pins        4 pins  min  238.9  mean  254.9  max  265.7 ps
   worst slack max -0.14
   worst slack min -57.54

The bank clock buffers sat 44 to 92 um from their pins.

Global and detailed route
-------------------------

Global routing ended without overflow at 30.37% of the resources (938,856 um). Repair found 2,277 setup
and 2,916 hold endpoints and put in 5,659 hold buffers. Its log names first the ingress registers that take the stream ports,
whose minimum input delay is zero at the mean clock arrival; the count by group was not taken. The stage took 60
minutes and left setup at -8.85 ps and hold at +9.74 ps in the flow's mode.

Detailed routing took 1 h 16 min at 12 threads (peak 26.4 GB) and ended with no violation after six
passes (38,167, 6,525, 4,792, 206, 5, 0), 797,304 um of wire and 1,007,345 vias.

ECO stage
---------

On the extracted wires, read now for each corner, 3 nets were over the slew limit (two ``scan_in``
port nets across the channel and one placement buffer's net of 101 loads, which was split), 97
endpoints under the setup margin, left below zero by 157 resized cells (48 up, 109 threshold swaps;
the stage printed -0.0 ps, a figure in seconds, see run 20),
and 170 endpoints under the 2 ps hold margin at FF, each mended by one buffer. 311 cells were new,
resized or moved, on 752 nets.

The route on the kept wires, with the wires of those 752 nets taken out, stopped in its third pass
after 40 minutes (passes of 4,561 and 2,024 violations), as in run 18:

.. code-block:: text

   [ERROR DRT-1231] Pin g_port\[1\].u_egress.g_entry\[4\].value\[1\]$_DFF_P_/SE does not have access point

The retry that was to take out that cell's wires did not find the cell, because the database's names
keep their escapes. The stage now takes out every signal wire once any cell has changed, and routes
again from the kept guides (commit 1792719); that route was stopped after its first pass (38,255
violations) once sign-off had shown the missing ties.

Sign-off before the ECO stage
-----------------------------

The routed database, filled and finished without the ECO stage's edits at 4 threads, went through
``signoff run`` (4 jobs, its own folder). The misses from the lost ties:

.. code-block:: text

   FAIL  structure    fail undriven: 382 undriven nets and pins not listed under [[allow]]
   FAIL  equiv        fail outputs: 60 of 622 outputs differ from the synthesised netlist
                      fail registers: 4 of 16246 registers' next states differ (both reset synchronizers)
                      fail macros: 316 of 1316 macro inputs differ (cfg_bank and reserved header bits)
   FAIL  rtl          the same against the RTL
   OPEN  gatesim      readys not up 16 pclk periods after the release, every test
   OPEN  ir           its workload fails on the final netlist (ready high while rst_n is asserted)

The other checks, as far as the run had come:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   FAIL  electrical   slew/func/SS: 51 pins over; worst input1486/A 0.398 ns (at most 0.32)
                      slew/func/FF: 53 pins over; worst _070952_/A 0.3792 ns
   OPEN  slack        setup/func/SS: -0.023307 ns, 97 of 33774 endpoints miss
                      hold/func/FF: -0.007468 ns, req3_hdr[5] to g_port[3].u_ingress.u_request.tail_data[5]/D;
                      86 of 33768 endpoints miss
   FAIL  macros       fail pending/lef/ctu_bank: nothing fails under the pending row: remove the row
   OPEN  clocks       slew/func/TT: 60.197 ps (at most 60), u_control.u_core.timeout[13]/CLK; 2 of 16246 pins over
   FAIL  constrained  378 endpoints are unconstrained (the undriven outputs and bank inputs)

``placement``, ``grid``, ``design``, ``parasitics``, ``corners``, ``routing``, ``coverage``, ``bench``,
``exceptions``, ``sdc``, ``mutants``, ``drc`` (on 189 of 945 windows) and ``levels`` passed as well;
``power`` could not run, as its workload failed on the netlist without ties. The run took 97 minutes at
4 jobs and ended:

.. code-block:: text

   SIGNOFF FAIL ctu_top (not signed off): 16 passed; failed: equiv, rtl, structure, macros, power,
   electrical, constrained; open: gatesim, size, ir, slack, clocks, goals, record
The ``macros`` row is gone from ``signoff/pending``: the top built by ``make`` uses the routed bank's
LEF. The ECO stage's own extraction found 3 nets over the slew limit where sign-off counts 51 pins; the
two reports list the same pins with the same slews, and they lie on those 3 nets (a port net and a net
of 101 loads carry most of them). Sign-off folder: ``build/signoff/ctu_top_preeco`` (not committed).

Layout
------

.. image:: 19_top_route.png

The routed top before its ECO stage (``6_final.gds`` of this run, drawn by
``flow/scripts/layout_image.py``). The channel between the southern banks carries the south pins'
wires and has no cells.

Run 20
------

The top was started again from its floorplan with commit d8310a6 (390 ties kept after the floorplan, a
count on ``2_3_floorplan_tapcell.odb``), at 12 threads; its record is run 20.
