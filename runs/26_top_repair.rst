Top repair stage on the routed database
=======================================

Run 26 took run 25's routed top after its ECO stage (``5_4_eco.odb``, same machine, same build
folder) into the repair stage, the first of its runs to reach the route of its round, at 12 threads.
The bank and its views are those of run 24.

Round 1 edits
-------------

The round read, on its own extraction of the routed database with both corners loaded:

.. code-block:: text

   repair: round 1, setup -23.1 ps at 161 endpoints, hold -4.4 ps at 39 endpoints, 0 partition inputs
     under 20 ps of hold, 8 pins over 320 ps of slew, 209 of 2738 port registers outside 390.5 to 476.8 ps
   repair: slew on net14593 324.5 ps, 41 of its loads behind repair_slew_1_0 at 243.1 186.0
   eco: worst setup slack -14.3 ps after repair
   eco: register round 1, 203 moved, worst setup -982.8 ps
   eco: register round 2, 30 moved, worst setup -1001.3 ps
   eco: register round 3, 5 moved, worst setup -962.9 ps
   eco: 238 register clock moves, worst setup -11.1 ps, worst hold -7.1 ps on the extraction
   eco: 243 hold buffers
   repair: 1 slew buffers, 83 port register moves, 122 hold buffers after the ECO stage's steps
   repair: 462 cells new, resized or moved, 308 clock pins moved, wires of 1077 nets taken out

Sizing took setup from -23.1 to -14.3 ps (122 cells, 56 of them by threshold). The register moves
gained only 3.2 ps more: most of the 238 moves were of ``out_data`` registers of ports 2 and 3 between
leaves a few ps apart. The worst setup printed after each register round (-963 to -1001 ps) is read
with the moved clock pins off their extracted wires, before the extraction is read again; the figure
after it, -11.1 ps, is the one the later steps use. The 164 ``STA-1651`` warnings of the log come from
the same reread: the 41 loads moved behind the slew buffer are still on ``net14593`` in the file.

The port window is the port registers' mean clock arrival, 433.7 ps, within the port skew limit of
47.15 ps less a 4 ps margin. Of the 209 port registers outside it, 83 moved to a clock net of the same
gate within 25 um that arrives inside it; the other 125 are all early (383.2 to 390.1 ps), 50 of them
below the limit without margin, and no clock net near them arrives inside the window. They are stream
input registers (``tail_data`` of the ingress buffers), on the shortest branches of the tree. The edits
took two hours, about 80 minutes of it in the register moves, each candidate net timed in turn.

Round 1 route
-------------

The incremental route of the round stopped with DRT-1231 three times, each time on a register pin
that the round had not touched, as in runs 18, 19 and 23:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Stopped on
     - When
   * - 1
     - ``g_port[2].u_egress.g_entry[0].value[114]/SE``
     - 3.5 minutes into the first pass
   * - 2 (``net15048`` without wire)
     - ``g_port[3].u_ingress.u_completion.tail_data[95]/SI``
     - in the third pass, after 6,499 and 2,000 violations, 53 minutes in
   * - 3 (``_008030_`` too)
     - ``g_port[0].u_ingress.u_completion.tail_data[85]/SE``
     - in the third pass, after 6,500 and 1,996 violations, about 60 minutes in
   * - 4 (that pin's net too)
     - routed: seven passes (6,531, 1,998, 1,922, 9, 2, 2, 0), 788,446 um, 1,000,918 vias, no antenna
       violation
     - 70 minutes, 26.5 GB peak

Pin access found access points for every pin in each attempt (``#stdCellPinNoAp = 0``), so the stop
comes from the router's later passes and not from pin access, and taking out the wires of the named
pin's net moved it to another pin twice before the fourth attempt routed. The first pass of each attempt goes over the whole die (about
20 minutes) and attempts 2 and 3 stopped in the third, so on the top a retry costs about as much as routing
every signal net again; the retries suit a block, where an incremental route is short.

Round 2 and finish
------------------

The round after the last only reports, on the routed database's own extraction:

.. code-block:: text

   repair: round 2, setup -8.3 ps at 10 endpoints, hold -10.8 ps at 56 endpoints, 0 partition inputs
     under 20 ps of hold, 0 pins over 320 ps of slew, 215 of 2738 port registers outside 391.7 to 478.0 ps

Setup gained 14.8 ps and the slew misses are gone, but hold lost 6.4 ps: the hold buffers and the moved
clock pins were judged without their wires, as the ECO stage's were in run 22. The port registers outside
the window are again the early ones, with the mean 1.2 ps later. The stage, with its four routes and the
fill, took 5 h 24 min; finish and GDS followed in 8 minutes (``6_final.gds``, 105,926 fill cells, 12,095
timing repair buffers in the flow's count).

.. image:: 26_top_route.png
   :width: 600

The routed top after the repair stage (``6_final.gds`` of this run, drawn by
``flow/scripts/layout_image.py``). ``signoff run`` and the own checks on it had not ended when the
machine stopped, and its build folder went with it, so this run has no sign-off result.
