Bank, first synthesis
=====================

The first synthesis of ``ctu_bank`` at the slow corner, with LVT, RVT and SLVT in that order, the
stock adder map left out and Yosys's own ABC pass off (``-noabc``), gave 23,450 cells against the
plan's 22,000, of which 3,327 are flops (3,374 after the next RTL change).

.. code-block:: text

   Chip area for module '\ctu_bank': 4265.945860
     of which used for sequential elements: 970.153200 (22.74%)
       23450 4.27E+03 cells
        3327  970.153   DFFHQNx1_ASAP7_75t_L

The cells take 2,886 um² beside the two SRAMs (1,380 um² by their Liberty area). The scan swap adds
0.073 um² a flop, 243 um² in all, so the bank needs about 8,820 um² at 53% utilization instead of the
7,367 um² that the plan's 0.113 um² a cell gave. The outline became 99.9 x 88.83 um (1,850 sites by
327 rows and a row's height at each edge), keeping the plan's aspect of 0.88. The SLVT share was 22%
of cells, under the 32% limit.
