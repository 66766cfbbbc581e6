Bank, clock tree and repair
===========================

After the tree, the SDC was read again with the tree built, so the port budgets count from the mean
clock arrival (223 ps), and setup and hold were repaired at both corners with a 10 ps hold margin. The
repair added 673 hold buffers and left the SLVT share at 11.8%.

.. code-block:: text

   worst slack max 0.55
   worst slack min 9.99
   SLVT share 11.8% (3106 of 26323 cells)
   256.56 source latency in_hdr[75]$_DFF_P_/CLK ^
   -202.44 target latency u_uio_ram.u_ram/clk ^

Insertion runs from 202 ps at the SRAMs to 257 ps at the flops, inside the bank's 280 ps budget. The
two worst setup paths in ``func`` at the slow corner, both in the RTL:

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack (ps)
     - Cause
   * - ``u_uio_tags.valid[132]``
     - ``u_uio_ram`` ``addr_in[3]``
     - +0.6
     - the lowest free UIO tag is picked over 256 valid bits in the same cycle as the SRAM address
       (13 levels, 830 ps of logic)
   * - ``xin_valid``
     - ``in_sweep_select[3]``
     - +4.9
     - decode of ``xin_valid`` and ``xin_op`` ahead of the stage-3 register, inside the 315 ps left
       to the bank by the 600 ps port budget

Utilization after the tree and hold repair is 55.5%, so the floorplan check, which holds the placed
database to 53%, is run on the placement. Both paths are at the margin before routing. The free-list pick should be split or registered ahead
of the SRAM address, and the input decode moved behind the stage-3 register, as the bank pins'
contract (every input goes to a register) asks.

.. image:: 03_bank_cts.png
