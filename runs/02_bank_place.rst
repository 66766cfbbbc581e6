Bank, first placement
=====================

Placement of ``ctu_bank`` in the 99.9 x 88.83 um outline reached 53.4% utilization with the SRAMs in
the north corners (``u_np_ram`` MY, ``u_uio_ram`` R0), 375 pins on the south edge and four scan chains
of 843 and 844 flops. The floorplan check failed on the pins:

.. code-block:: text

   FAIL pin_straps: 14 pins on supply straps {evt_port[1] M5} {xin_hdr[105] M3} {xin_hdr[125] M3} {xin_hdr[24] M5}
   check_floorplan: 1 failed

``place_pin`` had snapped M5 pins onto the grid's M5 straps and M3 pins onto the M3 landing pads of
the rail vias. The pin script now takes each pin's slot from the tracks of its layer that are one
pitch clear of every supply wire, found by query after the grid is built, and the check passes.

The flow's report showed a setup miss of 48.5 ps on ``scan_en`` to the SE pins, through a buffer tree
of 3,374 loads from a 600 ps port budget. ``scan_en`` is constant in both sign-off modes, so in the
flow's own mode the SDC now times it from the clock edge. In ``func`` at the slow corner the worst
path met with 29.4 ps, from ``xin_op[2]`` through three gates to ``in_index[7]``.

The layout after placement, with the supply nets hidden:

.. image:: 02_bank_place.png
