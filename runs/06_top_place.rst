Top, second placement
=====================

With soft blockages over the channels and no arrival on ``scan_en`` in the flow's mode, the north
channel stayed clear and the south one took 23 gates of the APB and link logic by its pins:

.. code-block:: text

   PASS channel u_bank0 u_bank1 contents: 0 logic cells
   FAIL channel u_bank2 u_bank3 contents: 23 logic cells _077997_ _077998_ _077999_ _078000_

The blockages are now hard during global placement and turn soft after it, so that only repair and
the tree can still buffer through the channels.

Timing in ``func`` at the slow corner, before the tree and before timing repair:

.. code-block:: text

   tns max -65.90
   wns max -39.86

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack (ps)
     - Cause
   * - ``req3_valid``
     - ``g_port[3].u_ingress.u_request.in_ready``
     - -39.9
     - eleven gates behind the 380 ps input budget: the next ready is computed from the incoming
       valid, where the stream inputs should go straight to a register
   * - ``g_port[1].u_ring.ring_free``
     - ``u_crossbar.xin_hdr[165]``
     - -9.8
     - the ring's free state decides the allocator's grant, which then selects the header, all in
       the stage-2 cycle
   * - ``req3_valid``
     - ``g_port[3].u_ingress.accepted_count[8]``
     - -9.2
     - the same input feeding the accepted-write count
   * - ``g_port[0].u_ingress.u_completion.out_valid``
     - ``g_port[2].u_ingress.ordered_head_passed``
     - +4.1
     - a cross-port path through the allocator's grant

Global placement still estimated overflow in 27% of its tiles (total 178). The band is 41% full.

.. image:: 06_top_place.png
