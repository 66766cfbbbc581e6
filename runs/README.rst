Runs
====

Each decisive run of the flow has a record here. Slack is in ps at the SS corner in the ``func`` mode
with 5% OCV and 28 ps of setup uncertainty, from placement parasitics before routing, and hold is at
the FF corner in the flow's own mode (``func`` clock with ``scan_en`` free) unless the record says
otherwise. Figures that rest on the typical-only SRAM models are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Area (um²)
     - Cells
   * - `01 <01_bank_synth.rst>`_
     - ``ctu_bank``
     - synthesis
     -
     -
     -
     -
     - 2,886 and 1,380 of SRAM
     - 23,450
   * - `02 <02_bank_place.rst>`_
     - ``ctu_bank``
     - placement
     - +29.4 (flow mode -48.5)
     - 0
     - -0.6 before repair
     - 3.86 (73 tiles, 0.27%)
     - 4,712 (53.4%)
     - 24,970
   * - `03 <03_bank_cts.rst>`_
     - ``ctu_bank``
     - clock tree and repair
     - +0.6
     - 0
     - +10.0 (flow mode, both corners)
     -
     - 4,895 (55.5%)
     - 26,323
   * - `04 <04_top_synth.rst>`_
     - ``ctu_top``
     - synthesis
     -
     -
     -
     -
     - 9,132 beside the banks and SRAMs
     - 64,450
   * - `05 <05_top_place.rst>`_
     - ``ctu_top``
     - placement
     - +17.8 (flow mode -233)
     - 0 (flow mode -92,449)
     -
     - 166 (30% of tiles, estimated)
     - 47,250 with banks and SRAMs (71%)
     - 65,178
   * - `06 <06_top_place.rst>`_
     - ``ctu_top``
     - placement
     - -39.9
     - -65.9
     -
     - 178 (27% of tiles, estimated)
     - 47,434 with banks and SRAMs (72%)
     - 66,159
   * - `07 <07_top_channel.rst>`_
     - ``ctu_top``
     - placement (legalization failed once)
     - -4.7 (flow mode)
     - -13.0 (flow mode)
     -
     - 163 (27% of tiles, estimated)
     - 47,434 with banks and SRAMs (72%)
     - 66,159
   * - `08 <08_bank_cts.rst>`_
     - ``ctu_bank``
     - clock tree and repair
     - +1.7, +22.7 with the 20 ps margin (flow mode)
     - 0
     - +9.96 (flow mode, both corners)
     -
     - 4,820 (55%)
     - 26,210
   * - `09 <09_bank_grt.rst>`_
     - ``ctu_bank``
     - global route and repair
     - +3.7, +21.9 with the 20 ps margin (flow mode)
     - 0
     - +9.7 (flow mode, both corners)
     - 0
     - 4,893 (56%)
     - 26,322
   * - `10 <10_bank_route.rst>`_
     - ``ctu_bank``
     - GDS, 0 routing violations
     - -6.1, +18.7 with the 20 ps margin (extracted)
     - -6.1, 0 with the margin
     - +4.8 (extracted, ``func``)
     - 0
     - 4,893 (56%)
     - 26,322
   * - `11 <11_bank_signoff.rst>`_
     - ``ctu_bank``
     - sign-off, SIGNOFF PASS on the second run
     - +18.7 (-6.1 on the first run)
     - 0
     - +4.8 (FF, both modes)
     - 0
     - 3,457.5 of cells, 55.5% with taps and SRAMs
     - 26,322
   * - `12 <12_top_tree.rst>`_
     - ``ctu_top``
     - global route (repair stopped, banks not clocked)
     - -50.3 placed, -2.3 after the tree (flow mode), -77.6 at global route after repair (flow mode)
     - -656.7 placed, -308.7 at global route after repair
     - -30.7 after the tree, -10.0 at global route when its hold repair was stopped (flow mode)
     - 0 at global route
     - 47,476 placed with banks and SRAMs (72%)
     - 67,327 placed with taps, 85,236 at global route
   * - `13 <13_top_route.rst>`_
     - ``ctu_top``
     - detailed route, first iteration (stopped; banks clocked, hold unrepaired)
     - -11.4 after the tree (flow mode), +0.03 at global route after repair (flow mode), -31.2 at global route (``func``)
     - -120.6 at global route (``func``)
     - -148.2 after the tree (flow mode), -123.0 at global route before repair (flow mode), -104.3 at global route (``func``)
     - 0 at global route; 33,824 violations after the first routing iteration
     - 48,309 at global route with banks and SRAMs (73%)
     - 66,863 synthesized, 75,928 at global route with taps
   * - `14 <14_bank_second_review.rst>`_
     - ``ctu_bank``
     - sign-off after the second review, all but ``electrical`` (slew at 10 pins)
     - +18.2 after the tree, +19.1 at global route (flow mode), +1.4 extracted
     - 0
     - +10.0 after the tree (flow mode), +6.9 extracted (FF)
     - 0; 0 routing violations
     - 6,717 of cells (55% with taps and SRAMs)
     - 45,827 synthesized, 49,540 with taps
   * - `15 <15_top_tree.rst>`_
     - ``ctu_top``
     - global route; hold repair stopped at the buffer limit, then met in a second pass with chains by
       clock gate
     - -63.7 after the tree, -111.5 at global route (flow mode); second pass -75.7 and -141.8
     - -142,384 at global route (flow mode)
     - -143.6 at global route before repair, -94.6 at the buffer limit; second pass +10.0 with 1,667
       buffers
     - 0
     - 71,457 with banks and SRAMs (78%)
     - 68,705 synthesized
   * - `16 <16_bank_slew.rst>`_
     - ``ctu_bank``
     - sign-off, ``SIGNOFF PASS``
     - +18.9 after the tree, +19.3 at global route (flow mode), +4.3 extracted
     - 0
     - +10.0 after the tree (flow mode), +6.2 extracted (FF)
     - 0; 0 routing violations
     - 6,720 of cells (55% with taps and SRAMs)
     - 45,827 synthesized
   * - `17 <17_top_gates.rst>`_
     - ``ctu_top`` (and ``ctu_bank`` rebuilt)
     - detailed route and ``signoff run`` before the ECO stage; ECO routing stopped
     - -0.1 after the tree, +0.3 at global route after repair and -0.5 after the second setup repair
       (flow mode), -33.6 extracted (``func``)
     - -1,819 extracted (``func``)
     - -66.2 after the tree, -14.8 at global route (flow mode), -10.7 extracted (FF)
     - 0; 0 routing violations
     - 73,622 with banks and SRAMs (81%)
     - 72,831 synthesized, 88,882 in the routed SLVT count
   * - `18 <18_make_build.rst>`_
     - ``ctu_bank`` and ``ctu_top`` by ``make``
     - bank: sign-off, ``SIGNOFF PASS``; top: detailed route; its ECO stage's route stopped (DRT-1231)
     - top: +0.02 after the tree, +0.17 at global route after repair (flow mode), 0.0 on the extracted
       wires after the ECO stage's repair, before its route
     -
     - top: -37.3 after the tree, +9.28 at global route (flow mode, 10 ps margin)
     - 0; 0 routing violations before the ECO stage
     - 71,850 with banks and SRAMs (79%) after placement
     - 72,975 synthesized
   * - `19 <19_top_band_rows.rst>`_
     - ``ctu_top`` from its floorplan, rows in the band alone
     - detailed route and ``signoff run`` before the ECO stage; netlist void (tie cells lost); ECO route
       stopped (DRT-1231)
     - -0.14 after the tree, -8.85 at global route (flow mode), -23.3 extracted (``func``), below zero
       on the ECO stage's extraction after its repair (its report was in seconds)
     - -629 extracted (``func``)
     - -57.5 after the tree, +9.74 at global route (flow mode), -7.5 extracted (FF)
     - 0; 0 routing violations before the ECO stage
     - 71,832 with banks and SRAMs (79%) after placement
     - 72,975 synthesized
   * - `20 <20_top_eco_route.rst>`_
     - ``ctu_top`` from its floorplan, ties kept, through the ECO stage
     - GDS and ``signoff run``: ``SIGNOFF FAIL``, open on ``slack``, ``size``, ``goals``, ``record``
     - -0.29 after the tree, +0.04 at global route (flow mode), -20.5 in the ECO stage after its
       repair (timed without the changed cells' wires, see run 21), -14.2 extracted after its reroute
       (``func``, 52 endpoints)
     - -261 extracted (``func``)
     - -71.1 after the tree, +9.23 at global route (flow mode), passes extracted at every corner
     - 0; 0 routing violations after the ECO reroute
     - 71,849 with banks and SRAMs (79%) after placement
     - 83,781 standard cells routed
   * - `21 <21_top_eco_repair.rst>`_
     - ``ctu_top``, run 20's route through the ECO stage again, all repair moves, bank input hold margin
     - GDS and ``signoff run``: ``SIGNOFF OPEN``, open on ``slack``, ``size``, ``goals``, ``record``
     - -36.1 extracted before the ECO stage, +5.7 in it after its repair (timed without the changed
       cells' wires), -28.5 extracted after its reroute (``func``, 443 endpoints)
     - -3,594 extracted (``func``)
     - +3.6 extracted (flow mode); passes at every corner; flat +4.7 at FF
     - 0; 0 routing violations after the ECO reroute
     - as run 20
     - 83,795 standard cells routed
   * - `22 <22_top_eco_skew.rst>`_
     - ``ctu_top``, run 20's route through the ECO stage with useful skew, sizing rounds on the extraction
       and single-register clock moves
     - GDS and ``signoff run``: ``SIGNOFF FAIL`` on ``clocks`` (port skew) and ``electrical`` (slew), open on
       ``slack``, ``size``, ``goals``, ``record``
     - -44.3 extracted at the start of the ECO stage, -18.0 after skew and sizing, +11.1 after the
       register moves (wires of changed nets not yet routed), -11.5 extracted after its reroute
       (``func``, 24 endpoints)
     - -87 extracted (``func``)
     - -11.0 extracted at FF (49 scan-in pins of moved registers)
     - 0; 0 routing violations after the ECO reroute
     - as run 20
     - 84,092 standard cells routed
   * - `24 <24_rebuild_bank_pins.rst>`_
     - ``ctu_bank`` rebuilt on a new machine; ``ctu_top`` with the bank pins aimed by the bank's own
       insertion
     - bank: GDS and ``signoff run``: ``SIGNOFF PASS``; top: global route, its repairs stopped
     - bank +4.3 extracted; top +0.07 after the tree, -216.9 at global route, -36.0 after hold repair
     -
     - bank +6.2 at FF; top -70.5 after the tree, +10.0 with 10,315 hold buffers at global route
     - 0 at global route
     - top 71,849 with banks and SRAMs (79%) after placement
     - bank 45,825 at synthesis
   * - `25 <25_top_hold_cells.rst>`_
     - ``ctu_top``, run 24's tree with the hold repair at global route taking the delay cells
     - detailed route and ECO stage with its reroute, after which 8 pins are over the slew limit by at
       most 4.5 ps
     - -19.1 at global route (flow mode); +9.8 in the ECO stage before its reroute, -23.1 extracted
       after it (flow mode, both corners)
     -
     - +10.0 with 4,455 delay cells at global route, -3.0 after its second setup repair; -4.4
       extracted after the ECO reroute (flow mode)
     - 0 at global route; 0 routing violations after detailed route and after the ECO reroute
     - as run 24
     - 4,455 delay cells added at global route; 447 cells new, resized or moved in the ECO stage
   * - `26 <26_top_repair.rst>`_
     - ``ctu_top``, run 25's ECO database through the repair stage
     - repair stage (its route stopped with DRT-1231 three times, the fourth attempt routed), finish
       and GDS
     - -23.1 extracted at the round's start, -8.3 extracted after its route (flow mode, both corners)
     -
     - -4.4 extracted at the round's start, -10.8 after its route (flow mode)
     - 0 routing violations after seven passes
     - as run 24
     - 462 cells new, resized or moved, 308 clock pins moved; 105,926 fill cells
   * - `27 <27_bank_mended.rst>`_
     - ``ctu_bank`` with the mended RTL, ECO stage with a full reroute
     - ECO stage; the machine stopped in the repair stage and nothing was kept
     - +13.6 at global route; -18.8 extracted after detailed route, -36.7 after the ECO stage's reroute
     - -4,256 after the ECO stage
     - +6.2 after the ECO stage
     - 0 at global route; 0 routing violations
     - 8,225 after placement (56%)
     - 47,838 at synthesis
   * - `28 <28_bank_repair.rst>`_
     - ``ctu_bank`` with the mended RTL, repair stage from the detailed route in two rounds
     - GDS and ``signoff run``
     - +13.6 at global route; -18.8 extracted after detailed route, +1.3 extracted after the repair
       stage
     - 0 after the repair stage
     - +5.1 extracted after the repair stage
     - 0 at global route; 0 routing violations
     - 8,604 routed (58.1%)
     - 47,838 at synthesis; 140 and 41 cells new, resized or moved in the two repair rounds
   * - `29 <29_top_mended.rst>`_
     - ``ctu_top`` with the mended RTL on run 28's bank views
     - global routing, stopped during its hold repair
     - +0.01 after the tree; -218.5 at global route before repair, -34.9 after its setup repair
     -
     - -64.9 after the tree; 3,564 endpoints at global route before hold repair
     - 0 at global route
     - 71,851 with banks and SRAMs (79%) after placement
     - 72,941 at synthesis
   * - `30 <30_bank_outline.rst>`_
     - ``ctu_bank`` in the outline grown by 7.5%
     - GDS and ``signoff run``
     - +19.9 at global route; -10.2 extracted after detailed route, +6.6 extracted after the repair
       stage
     - 0 after the repair stage
     - +4.9 extracted after the repair stage
     - 0 at global route; 0 routing violations
     - 8,232 after placement (51.8%), 8,622 routed (54.2%)
     - 47,838 at synthesis; 28 cells new, resized or moved in the repair round
   * - `31 <31_top_outline.rst>`_
     - ``ctu_top`` in the grown die on run 30's bank views, resistance-aware global route
     - global routing
     - -9.3 after the tree; -20.9 at 487 endpoints at global route before repair, -0.1 after its setup
       repair
     -
     - -52.9 after the tree; 2,639 endpoints at global route before hold repair
     - 0 at global route
     - 76,281 with banks and SRAMs (78%) after placement
     - see the record
   * - `32 <32_top_route.rst>`_
     - ``ctu_top`` with the mended RTL, routed, and its sign-off
     - GDS (repair round stopped) and ``signoff run``
     - -31.7 at SS, extracted (sign-off); +0.5 at global route
     - -1,070 (224 endpoints)
     - -4.4 at FF at 1 endpoint (sign-off)
     - 0 at global route; detailed route clean after six passes
     - 77,540 with banks and SRAMs (79%)
     - 80,737
   * - `33 <33_top_mended.rst>`_
     - ``ctu_top`` with the RTL of issue 27, from synthesis, routed, and its sign-off
     - GDS (repair stage with no round) and ``signoff run``
     - -44.4 at SS, extracted (sign-off); +5.7 at global route
     - -26,310 (1,410 endpoints)
     - -10.2 at FF at 30 endpoints (sign-off)
     - 0 at global route; detailed route clean after six passes
     - 79,836 with banks and SRAMs (82%) after placement; 83.2% routed (sign-off)
     - 98,671 at synthesis; 89,544 without buffers and ties
   * - `34 <34_top_mended.rst>`_
     - ``ctu_top`` with the RTL of issue 31, from synthesis, routed, and its sign-off
     - GDS (repair stage with no round) and ``signoff run``
     - -17.1 at SS, extracted (sign-off); +20.1 at global route
     - -190.6 (40 endpoints)
     - -4.4 at FF at 1 endpoint (sign-off)
     - 0 at global route; detailed route clean after six passes
     - 81,270 with banks and SRAMs (83%) after placement; 83.3% routed (sign-off)
     - 99,952 at synthesis; 91,232 without buffers and ties
