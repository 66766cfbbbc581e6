Top in the grown die, resistance-aware global route
===================================================

Run 31 took ``ctu_top`` with the mended RTL into the die grown with the bank (274.104 x 356.4 um), on
run 30's bank views, at 12 threads with the flow of commit 3690d6e, whose global routing step routes
resistance-aware with the critical tenth of the nets. It ran beside run 30's sign-off and a CI run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 6 min
     - 72,941 cells, as run 29
   * - floorplan and placement
     - 16 min
     - 76,281 um² with banks and SRAMs (78%)
   * - clock tree and its setup repair
     - 50 min
     - setup -9.3 ps (``scan_out[12]``), hold -52.9 ps (hold is repaired at global routing)
   * - global routing
     - running at the session's end
     - repair started at -20.9 ps over 487 endpoints

The placed top passes the aspect and channel checks in the grown die:

.. code-block:: text

   PASS die 274.104 x 356.400 um, height over width 1.3002, target 1.3 within 0.01
   PASS channel u_bank0 to u_bank1: 10.08 um, at most 12 um
   PASS channel u_bank2 to u_bank3: 10.08 um, at most 12 um
   check_placed: 8 macros, 155744 supply pins, 0 failures

The clock tree's setup repair started at -174.8 ps over 2,578 endpoints (run 29: -164.8 ps over 2,764)
and spent most of its 47 minutes near -27 ps on input paths into ``g_port[1].u_ingress.accepted_count``
before it reached -9.3 ps.

Global routing
--------------

With the resistance-aware route, setup on the global-route parasitics started the repair at -20.9 ps
over 487 endpoints, against -218.5 ps over 2,494 in run 29's route of the smaller die:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 975482 um
   [INFO RSZ-0094] Found 487 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -20.874 |  -137114.6 |    -3414.4 |    487 | g_port\[3\].u_ingress.uio_head_error$_SDFFE_PN0P_

Forty minutes into the setup repair (iteration 408) the worst endpoint stood at -12.5 ps on the
egress credit registers. The repair then ended at -0.1 ps at one endpoint, against -34.9 ps in run 29:

.. code-block:: text

        408* |       0 |      25 |        3 |      0 |     4 |    +0.0% |  -12.492 |  -136863.7 |     -384.9 |    487 | g_port\[0\].u_egress.credits\[3\]$_SDFF_PN1_/D
      final |       0 |      90 |        3 |      0 |     5 |    +0.0% |   -0.075 |  -136809.8 |       -0.1 |      1 | u_crossbar.xin_hdr\[70\]$_DFF_P_/D
   [INFO RSZ-0046] Found 2639 endpoints with hold violations.

The hold repair that follows found 2,639 endpoints (3,564 in run 29) and was at iteration 630, worst
-19.7 ps, when the session landed. The credit update still runs from the rings through both allocator
passes to ``grant`` in one cycle; retiming it by a cycle was proposed from run 29's analysis and has
not been built. Detailed routing and the later stages had not run, and no sign-off was attempted.
