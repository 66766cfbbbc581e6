Top, first placement
====================

The first placement of ``ctu_top`` put the four banks in the quadrants (``u_bank0`` and ``u_bank1``
R0, ``u_bank2`` and ``u_bank3`` MX), the four queue SRAMs in a row at the band's center and 1,890 pins
on their sides, and stitched seven ``clk`` chains of 2,245 and 2,246 flops and one ``pclk`` chain of
180. Timing in ``func`` at the slow corner, before the tree and with the banks' views from their
placement, met:

.. code-block:: text

   wns max 0.00
   worst slack max 17.75
   egr0_ready (input)   g_port[0].u_egress.credits[2]$_SDFF_PN0_/D   17.75
   g_port[2].u_posted_queue.release_retired$_SDFF_PP0_/QN   u_crossbar.xin_hdr[107]$_DFF_P_/D   30.46

Two faults showed. The placer had filled both channels between the banks with logic, which the
floorplan check, extended to the channels' contents, then failed on:

.. code-block:: text

   FAIL channel u_bank0 u_bank1 contents: 504 logic cells _070158_ _070163_ _070169_ _070173_
   FAIL channel u_bank2 u_bank3 contents: 1030 logic cells _076546_ _076549_ _076550_ _076552_

The macro script now puts a soft blockage over each channel, which keeps the placer out and still lets
repair buffer the south edge's signals there.

In the flow's own mode the flow's report gave -233 ps and -92 ns of TNS, all from ``scan_en``, which
had an arrival on ``clk`` and so reached the SE pins of the ``pclk`` flops as a path between unrelated
clocks. ``scan_en`` is constant in both sign-off modes, so in the flow's mode both SDCs now give it no
arrival at all, and repair builds its tree for slew only.

Global placement estimated routing overflow in 30% of its tiles (total overflow 166), which has to be
confirmed or cleared by global routing once the tree is built. The band is 41% full of standard cells
by area.

.. image:: 05_top_place.png
