Rebuild on a new machine, and the bank pins aimed by the bank's own insertion
=============================================================================

The machine was new and its build folder empty, so run 23's repair stage, which was routing when the
earlier machine stopped, left nothing behind. ``make`` built the bank again at 8 threads and wrote its
views, and the top at 12 threads from them. The bank's stages up to routing are those of run 18; its
ECO stage ran the scripts of commit 74922b3, and its views those of commit bd0cca8, which add the bank's
own clock arrival. The top was taken as far as the repairs at global routing, with the bank pin aim of commit ab64753.

Bank
----

Synthesis gave 45,825 cells. The tree stage took 16 minutes, global routing 12 and detailed routing
46 minutes at 8 threads (peak 17.9 GB), seven passes to no violation (21,581, 3,547, 2,976, 38, 2, 2,
0). The ECO stage found nothing to mend (``eco: 0 cells new, resized or moved``; setup 4.3 ps, hold
6.5 ps on the extraction), which ran the shared legalization of commit 74922b3 with no edit. The whole
build, views included, took 1 h 43 min.

``signoff run`` at 3 jobs beside the top's build took 89 minutes:

.. code-block:: text

   SIGNOFF PASS ctu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   setup_slack_ns=0.004277 hold_slack_ns=0.006239 power_mw=37.724 wire_length_um=3.8526e+05

Every figure equals that of runs 16 to 18, and ``record`` passed. Sign-off folder:
``build/signoff/ctu_bank`` (not committed).

The bank's own clock arrival
----------------------------

The views stage now writes the bank's clock arrival from an ideal edge at its pin, at the slow corner
on the extracted database, to ``ctu_bank_clock.txt`` beside the views:

.. code-block:: text

   sinks 7229
   min 186.5
   mean 198.5
   max 213.4

The own clock-tree check had read 212.8 to 239.7 ps for the same bank. It set ``set_drive 0`` on
``clk`` after reading the SDC, and the SDC's ``BUFx4`` driving cell stayed in force, so every bank sink
carried 26.3 ps of a driver that the top's own buffer at the pin already stands for. The check now reads
the SDC without drivers and loads (commit f4514ab); on the routed bank alone it reads 186.5 to
213.4 ps. Run 22's skew across levels of 102.9 ps and the ECO stage's floor of 385.3 ps both rested on
the inflated 239.7 ps; run 22's database went with the old machine, so its figure was not measured
again.

Top tree
--------

Synthesis, floorplan and placement gave the figures of run 20 (71,849 um² with banks and SRAMs, 79%).
The tree now aims each bank pin by the bank's mean insertion from its views (198.5 ps) in place of the
183 ps of run 20.

The first tree (commit bd0cca8) reckoned the wire from a bank pin's buffer by its Elmore delay on M5
with a 15 ps buffer and no pin load. It aimed the pins at 229.5 to 242.5 ps against 240.1, but the
placement estimate put them at 266.8 to 298.1 ps, and setup repair after the tree stopped at
-14.3 ps. A scratch session on that tree showed the buffer taking 31 to 38 ps and the pin's 8.8 fF
adding 20 ps over 118 um; the estimate also times these nets with the signal wire, not the clock
wire. That tree was not taken. The second (commit ab64753) counts 35 ps for the buffer and the wire
into the pin's capacitance:

.. code-block:: text

   [INFO FLW-0965] top flops at 438.6 ps mean, bank insertion 198.5 ps, bank clock pins aimed at 240.1 ps
   [INFO FLW-0966] u_bank0/clk by its own buffer on clknet_1_0_0_clk, 171.0 ps at its driver, 86.3 um away, 233.0 ps aimed
   [INFO FLW-0966] u_bank1/clk by its own buffer on clknet_1_1_0_clk, 170.9 ps at its driver, 76.3 um away, 228.5 ps aimed
   [INFO FLW-0966] u_bank2/clk by its own buffer on clknet_1_0_0_clk, 171.0 ps at its driver, 110.6 um away, 245.0 ps aimed
   [INFO FLW-0966] u_bank3/clk by its own buffer on clknet_1_1_0_clk, 170.9 ps at its driver, 87.6 um away, 233.5 ps aimed
   [INFO FLW-0970] clock arrival free flops    6892 pins  min  427.7  mean  441.3  max  475.4 ps
   [INFO FLW-0970] clock arrival gated flops   9164 pins  min  393.7  mean  438.9  max  480.5 ps
   [INFO FLW-0970] clock arrival clock gates    312 pins  min  262.8  mean  357.0  max  395.7 ps
   [INFO FLW-0970] clock arrival srams            8 pins  min  461.2  mean  469.5  max  474.6 ps
   [INFO FLW-0970] clock arrival bank pins        4 pins  min  236.3  mean  245.9  max  260.6 ps
   worst slack max 0.07
   worst slack min -70.54

All four pins now hang at the same depth, one buffer below the root's two branches, where run 20 had
``u_bank2`` on the root net and the others two and three levels further down (extracted, 185.6 to
240.7 ps). The placement estimate still times the pin nets with the signal wire, so the figures above
are late for those four pins; the extraction after routing decides.

Global route
------------

Global routing ended without overflow at 30.34% of the resources (939,422 um), as in run 20. The first
setup repair found 2,591 endpoints (run 20: 2,519), starting at -216.9 ps on the ingress-to-crossbar
paths, and stopped at -16.9 ps over 64 endpoints after 1,261 resized cells (890 of them threshold
swaps). Hold repair then found 3,808 endpoints under the 10 ps margin (run 20: 2,834), starting at
-70.4 ps on the ingress completion registers, which take their inputs at a minimum input delay of zero;
it ended at +10.0 ps with 10,315 hold buffers (+1.0% area), where run 20 reported 2,327. Setup then
read -36.0 ps over 467 endpoints, and the second setup repair was stopped at -34.5 ps for time,
2 h 25 min into the stage. No ``5_1_grt.odb`` was written, and the top was not routed.

A scratch session on the tree's database counted 2,844 endpoints under the hold margin with placement
parasitics, none of them launched by a bank and one captured by a bank, so the bank pins' aim is not
what the hold repair works on. Where the thousand more endpoints at global route come from was not
traced; the setup repair's 890 threshold swaps ahead of the hold repair are one candidate. Whether
the bank pins now arrive in the middle of the top's registers is a question for the extraction after
routing.

Top function checks
-------------------

``signoff run --only lock,design,bench,coverage,mutants`` at 4 jobs passed: bench 16 of 16 items,
coverage 99.4% of lines and 99.4% of branches, mutants 30 of 30 and 19 of 20 (survivor 92, already
listed).

Not run
-------

The top's detailed routing, ECO and repair stages, finish, sign-off and own checks did not run in this
run; the top is still signed off by nothing newer than run 22. The ECO and repair stages' new skew
window (commit bd0cca8) has run only as far as the bank's ECO stage, which does not use it.
