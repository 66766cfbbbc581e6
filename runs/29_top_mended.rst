Top with the mended RTL, to global routing
==========================================

Run 29 took ``ctu_top`` with the mended RTL from synthesis towards global routing at 12 threads, on the
views of run 28's signed-off bank, with the flow of commit 7b64601. It ran beside the second half of
run 28's sign-off and was stopped during global routing's hold repair, which would have needed well
over an hour more, with detailed routing and the ECO and repair stages still to come.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 6 min
     - 72,941 cells (72,831 before the mends, run 17); 66,821 without the 6,120 buffers and ties that
       the synthesis report lists
   * - placement
     - 12 min
     - 71,851 um² with banks and SRAMs (79%), as run 20
   * - clock tree and its setup repair
     - 15 min
     - setup +0.01 ps, hold -64.9 ps (hold is repaired at global routing)
   * - global routing
     - 47 min, stopped
     - no overflow (30.5% of resources used), 941,685 um of guides

Global routing
--------------

Setup on the global-route parasitics started at -218.5 ps over 2,494 endpoints, the worst into port
2's egress credit flag (``g_port[2].u_egress.has_credit``), against -216.9 ps in run 24 on the RTL
before the mends. The setup repair took 30 minutes and ended at -34.9 ps, the worst then into
``g_port[2].u_egress.credits[3]``:

.. code-block:: text

   final |  11 |  718 |  87 |  11 |  95 | +0.0% | -34.933 | -140354.2 | -129.0 | 7 | g_port\[2\].u_egress.credits\[3\]$_SDFF_PN1
   [INFO RSZ-0046] Found 3564 endpoints with hold violations.

Run 25's setup repair, on the RTL before the mends, went from -216.9 to -16.9 ps in 21 minutes, so the
mended RTL leaves 18 ps more after this repair. Hold repair found 3,564 endpoints (3,808 in run 25).
The hold repair had reached iteration 320, with the worst hold at -54.2 ps on a stream input register
(``tail_data``), when the run was stopped 47 minutes into the stage; no ``5_1_grt.odb`` was written.

What it leaves
--------------

The egress credit registers lead the top's setup misses at global routing with the mended RTL; the
readys and egress valids now pass through the port reset synchronizer's gate, which is the likeliest
addition on those paths, and the next top run should read them first.

Global route again on the clock-tree database
---------------------------------------------

Run 29's ``4_cts.odb`` was routed again in a scratch folder at 4 threads, with run 28's views. The
flow's own route repeated run 29 exactly (941,685 um, setup -218.49 ps, hold -72.90 ps). The loss
against the placement estimate is in data wires that cross the row of queue SRAMs at the band's
center. Each ``fakeregfile_128x64`` obstructs M1 to M4, and the global router took such nets round the
row on M2 and M3 at two to three times their pin span, while M6 above was barely used (M7 at 0.29%).

.. list-table::
   :header-rows: 1

   * - Parasitics, func at SS
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - placement estimate
     - -11.6
     - -1,385
     - 445
   * - global route as the flow ran it
     - -218.5
     - -222,123
     - 2,516
   * - global route, ``-resistance_aware -critical_nets_percentage 10``
     - -18.9
     - -3,160
     - 658

The head net is the buffered ``g_port[0].u_ring.ring_free`` (``net14090``, 78 um of pin span), which
the flow's route drew 202 um long, 184 um of it on M2 and M3, at 29.1 fF and 93 ps of wire delay. It
lies on the failing paths of 2,433 endpoints. The resistance-aware route put it on M6, 83.8 um and
14.2 fF, with no overflow, and shortened the total wire to 936,048 um. The clock is not the cause: on
the worst path it moved 22 ps in setup's favour between the two estimates.

The credit registers of all four ports were placed at the band's center, in the gaps of the SRAM row,
and their worst path runs from ``ring_free`` through both allocator passes to ``grant`` (19 cells,
877 ps of cells and 197 ps of wire, 185 ps of it on three nets across the row).

Of the 3,559 hold endpoints under the 10 ps margin, 2,058 are stream input registers (``tail_data``
and ``out_data``, median -48 and -28 ps): their inputs are launched at the reference register's early
arrival, 409.6 ps, and captured at 469 to 496 ps.

The top's global routing step now routes resistance-aware with the critical tenth of the nets, and its
hook's incremental routes do the same. Detailed routing of such a route, its hold and FF setup were not
checked here.
