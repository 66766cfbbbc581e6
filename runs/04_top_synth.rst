Top, first synthesis
====================

The first synthesis of ``ctu_top``, with the four banks as black boxes from the bank's views and the
same settings as the bank, gave 64,450 cells against the plan's 28,000, which is more than the 48,000
that the sign-off size check allows on the locked figure of 32,000 (1.5 times). Without its 5,584
buffers and ties the netlist still has about 58,900 cells.

.. code-block:: text

   64450 2.88E+04 cells
   15863 4.63E+03   DFFHQNx1_ASAP7_75t_L
     324   85.031   ICGx1_ASAP7_75t_R
       4    1.516   DFFASRHQNx1_ASAP7_75t_L

The flop count matches the plan's own storage (about 14,000), so the excess is the logic around the
flops, about three gates a flop where the estimate took one:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
   * - ingress (four ports)
     - 4,392
   * - egress (four ports)
     - 4,256
   * - posted-write queue (four ports)
     - 3,176
   * - retire scoreboard
     - 1,532
   * - ordered ring mirrors
     - 1,132
   * - crossbar register
     - 616
   * - control, containment, timeouts, allocator, synchronizers
     - about 760

The top's standard cells take 9,132 um², 10,290 um² with scan. Sized by the plan's method (banks of
unchanged area in the quadrants, a 10 um channel, an aspect of 1.3 and a band 40% full), the bank
becomes 106.0 x 83.7 um and the die 225.99 x 293.76 um, with a band of 122.4 um between the bank
rows. The SLVT share after synthesis is 9.1%.

The cell count has to come down in the RTL, or the planned figure be reviewed, before the top can
pass the size check; the floorplan above carries the present netlist.
