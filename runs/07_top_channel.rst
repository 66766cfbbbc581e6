Top, channel blockages
======================

Two ways of keeping logic out of the south channel were tried on the top's placement.

Held hard through global placement and softened before legalization, the blockages kept the north
channel clear but left the same 23 gates in the south one. They drive or take the APB and link
pins at the channel's mouth (``_078768_`` is a NAND2 of ``apb_penable`` and ``apb_pready``), and global
placement, which treats a blockage as density rather than as a wall, had pulled them there before
the blockage was softened:

.. code-block:: text

   FAIL channel u_bank2 u_bank3 contents: 23 logic cells _078767_ _078768_ _078769_ _078770_
   tns max -13.01
   worst slack max -4.67

Held hard through legalization as well, the blockages stopped detailed placement, since some of
those cells lay up to 70 um from the band, beyond the legalizer's reach:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 17 instances:
   [INFO DPL-0035]  u_control.u_apb.apb_prdata\[22\]$_SDFFE_PN0P_
   Error: detail_place.tcl, 38 DPL-0036

The flow keeps the first way, and the 23 gates stand as an open fault of the floorplan. The cure is
to keep the APB and link logic registered at the band's south edge, behind the pins' registers, or to
give global placement a fence for the top's logic in the band; neither has been run yet. The flow
mode's figures above are before the tree and repair, with both corners.
