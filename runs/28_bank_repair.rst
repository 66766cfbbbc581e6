Bank with the mended RTL, repaired from its detailed route
==========================================================

Run 28 built ``ctu_bank`` with the mended RTL again on a new machine, from an empty build folder at 8
threads, with the flow of commit 7b64601: the ECO stage is left out, and the repair stage starts from
the detailed route in two rounds. Up to detailed routing the run repeats run 27 to the figure.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 3 min
     - 47,838 cells
   * - placement
     - 11 min
     - 8,232 um², 56% of the core's 14,801 um²
   * - clock tree and its repair
     - 19 min
     - setup +22.4 ps, hold +10.0 ps
   * - global routing and its repair
     - 24 min
     - setup +13.6 ps, no overflow, 8,597 um² (58%)
   * - detailed routing
     - 50 min
     - seven passes (23,354, 4,113, 3,455, 122, 3, 1, 0), 442,986 um, 668,493 vias, 18.9 GB peak
   * - repair, two rounds
     - 61 min
     - setup +1.3 ps, hold +5.1 ps, no pin over the slew limit, on its own extraction
   * - finish and GDS
     - 7 min
     - 8,604 um² (58.1%)

Repair rounds
-------------

Each round extracts the routed database, edits, and routes only the nets whose pins changed, keeping
every other wire.

.. code-block:: text

   repair: round 1, setup -18.8 ps at 131 endpoints, hold 5.1 ps at 0 endpoints, ... 66 pins over 320 ps of slew
   repair: slew on net10092 415.7 ps, 84 of its loads behind repair_slew_1_0 at 31.6 71.1
   eco: setup round 1, worst slack 5.1 ps on the repairer's wires, 5.1 ps extracted, 0 endpoints under the margin
   repair: 140 cells new, resized or moved, 0 clock pins moved, wires of 407 nets taken out
   repair: round 2, setup -12.4 ps at 34 endpoints, hold 5.1 ps at 0 endpoints, ... 0 pins over 320 ps of slew
   eco: setup round 1, worst slack 5.2 ps on the repairer's wires, 5.2 ps extracted, 0 endpoints under the margin
   repair: 41 cells new, resized or moved, 0 clock pins moved, wires of 112 nets taken out
   repair: round 3, setup 1.3 ps at 0 endpoints, hold 5.1 ps at 0 endpoints, ... 0 pins over 320 ps of slew

The first round's route (19 minutes, five passes from 4,112 violations) cost 17.5 ps against the
round's own reading: the slew buffer's new nets had no wire when it was judged, and the router's
repairs move wires beyond the nets it was given. The second round only resized cells, and its route
(19 minutes, six passes from 1,200) cost 3.9 ps.

Own checks
----------

.. code-block:: text

   FAIL utilization 58.1% (8604 of 14801 um2, 53414 instances), target 53% within 2 points
   PASS SLVT 17.3% (8918 of 51604 cells), at most 32%
   scan_shift ctu_bank: 4 chains, 7313 scan flops, all passed

The mends added 2,011 cells at synthesis, and the bank's outline is fixed by the top's floorplan, so
utilization rose from 55.2% (runs 16 to 20) to 58.1%.

Sign-off
--------

``signoff run`` at 4 jobs took 1 h 48 min, beside the views and, from its second half, the top's
first stages:

.. code-block:: text

   SIGNOFF PASS ctu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   slack setup/func/SS 0.001286 ns (at least 0), in_index[4]$_DFF_P_/QN to u_np_tags.valid[231]$_SDFF_PN0_/D
   electrical slew/func/SS 0 pins over; worst _58713_/A1 0.2875 ns (at most 0.32)
   ir drop/VDD 0.47729 % (at most 1.5), 3.34 mV at clkbuf_3_2_0_clk (24.948, 84.78)
   synth_cells=47836 cell_area_um2=7146.5 wire_length_um=4.4298e+05 power_mw=37.84 hold_slack_ns=0.005106

The worst setup path is the one that run 27's ECO stage left at -18.8 ps, from the input index
register to an ordered tag's valid bit. The mutant draw caught 29 of 30 (the ECC decoder's survivor)
and 20 of 20 in control logic, and ``record`` wrote the figures to ``runs/signoff.csv``. The views
(LEF, Liberty at each corner, one corner a session, and the clock arrival: 183.7 to 210.8 ps, mean
199.1, over 7,315 sinks) were written beside it. Sign-off folder: ``build/signoff/ctu_bank`` (not
committed).

.. image:: 28_bank_route.png
   :width: 600
