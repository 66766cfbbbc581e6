Bank in the grown outline
=========================

Run 28's bank with the mended RTL held 55.6% of its outline after placement and 58.1% after routing,
so CI's floorplan check failed against 53% within 2 points. The outline grew by 7.5% at the same
aspect, to 130.032 x 122.85 um (2,408 sites by 453 rows, 15,904 um² of core), and the top's die with
it to 274.104 x 356.4 um (commit f00ae80). Run 30 built ``ctu_bank`` in it at 8 threads, from run 28's
synthesis, with the flow of commit 7b64601.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Run 30
     - Run 28
   * - placement
     - 15 min
     - 8,232 um², 51.8%
     - 8,232 um², 55.6%
   * - clock tree and its repair
     - 28 min
     - setup +10.1 ps, hold +10.0 ps, 778 hold buffers
     - setup +22.4 ps, hold +10.0 ps, 1,035 hold buffers
   * - global routing and its repair
     - 23 min
     - setup +19.9 ps, no overflow (40.7% of resources), 546,037 um of guides
     - setup +13.6 ps, no overflow, 535,839 um
   * - detailed routing
     - 61 min
     - seven passes (22,683, 3,930, 3,110, 91, 12, 12, 0), 453,776 um, 666,982 vias, 19.8 GB peak
     - seven passes, 442,986 um, 668,493 vias
   * - repair
     - 34 min
     - round 1 from -10.2 ps at 50 endpoints to +6.6 ps, round 2 without edits
     - round 1 from -18.8 ps at 131 endpoints, round 2 from -12.4 ps at 34, to +1.3 ps
   * - finish and GDS
     - 8 min
     - 8,622 um² (54.2%)
     - 8,604 um² (58.1%)

Placement and the clock tree ran beside CI at low priority. The clock tree's setup repair stopped
short of its 20 ps margin, but global routing's repair reached it, and the detailed route left 50
endpoints under zero where run 28 left 131.

.. code-block:: text

   repair: round 1, setup -10.2 ps at 50 endpoints, hold 5.1 ps at 0 endpoints, ... 0 pins over 320 ps of slew
   eco: setup round 1, worst slack 4.2 ps on the repairer's wires, 4.2 ps extracted, 1 endpoints under the margin
   repair: hold in_index[6]$_DFF_P_/D 26.2 ps after 1 buffers
   repair: 28 cells new, resized or moved, 2 clock pins moved, wires of 71 nets taken out
   repair: round 2, setup 6.6 ps at 0 endpoints, hold 4.9 ps at 0 endpoints, ... 0 pins over 320 ps of slew

The round's route (four passes from 853 violations) gained 2.4 ps against its own reading.

Own checks
----------

.. code-block:: text

   PASS utilization 54.2% (8622 of 15904 um2, 53625 instances), target 53% within 2 points
   PASS SLVT 17.0% (8822 of 51743 cells), at most 32%
   scan_shift ctu_bank: 4 chains, 7313 scan flops, all passed

CI's floorplan check on the bank's placement passed at 51.8% from a clean clone of commit ac0089d.

Sign-off
--------

``signoff run`` at 4 jobs took 1 h 48 min, beside the views and the top's first stages:

.. code-block:: text

   SIGNOFF PASS ctu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   setup/func/SS 0.00656 ns (at least 0), in_sweep_select[2]$_SDFF_PN0_/QN to u_uio_ram.u_ram/addr_in[0]
   hold/func/FF 0.004913 ns (at least 0), uio_remaining[1802]$_DFFE_PP_/QN to uio_remaining[705]$_DFFE_PP_/SI
   slew/func/SS 0 pins over; worst xout_hdr[15]$_SDFF_PP0_/D 0.31 ns (at most 0.32)
   drop/VDD 0.65086 % (at most 1.5), 4.56 mV at clkbuf_leaf_292_clk (129.114, 42.12)
   synth_cells=47836 core_area_um2=15904 cell_area_um2=7162.8 wire_length_um=4.5384e+05 power_mw=37.961

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28
     - Run 30
   * - setup at SS
     - +1.3 ps
     - +6.6 ps
   * - hold at FF
     - +5.1 ps
     - +4.9 ps
   * - IR drop, VDD
     - 0.48%
     - 0.65%
   * - worst slew
     - 287.5 ps
     - 310 ps
   * - power
     - 37.84 mW
     - 37.96 mW
   * - utilization, routed
     - 58.1%
     - 54.2%

``record`` wrote the figures to ``runs/signoff.csv``. The views give a clock arrival of 187.6 to
215.8 ps (mean 201.2) over 7,315 sinks, against 183.7 to 210.8 ps (mean 199.1) in run 28. Sign-off
folder: ``build/signoff/ctu_bank`` (not committed).

.. image:: 30_bank_route.png
   :width: 600
