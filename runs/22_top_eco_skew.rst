Top ECO stage with useful skew
==============================

Run 22 took run 20's routed top (same floorplan, placement, tree and route) through the ECO stage at
commit 96cb795, at 12 threads. The stage gained three steps ahead of its hold buffers: clock leaves
clocked later by buffers ahead of their drivers, sizing in two rounds on the extraction, and single
registers moved to a nearby clock net. The bank's ECO stage ran again with the new scripts, made no
edit and wrote the same database.

Clock leaves
------------

A leaf whose registers capture a setup miss, or whose registers are clocked more than 95 ps ahead of
the latest bank register, gets a buffer ahead of its driver, placed beside it. The buffer is made
through the database, so the extracted wires of the leaf and its parent still hold, and its own net is
a few microns long. Of four buffers tried, the stage keeps the one whose measured delay best fits the
miss within the setup margin of the registers' outputs and the hold of their inputs; an input with
60 ps of setup room may fall to -10 ps of hold, which the hold step then buffers.

.. code-block:: text

   eco: skew floor 385.3 ps for the top's registers, latest partition pin 240.6 ps
   eco: 1934 clock leaves on buffers
   eco: skew pass 1, 185 leaves later, worst setup -906.6 ps, worst hold -3.2 ps
   eco: skew pass 2, 59 leaves later, worst setup -899.4 ps, worst hold -14.9 ps
   eco: skew done, 244 buffers, worst setup -44.3 ps, worst hold -14.2 ps on the extraction

The 244 buffers are 90 ``BUFx3``, 55 ``BUFx2`` and 22 ``BUFx4`` in LVT and 77 ``BUFx2`` in RVT. The
worst slack during the passes (-906.6 ps) is an artifact of the session: a first try that took a
buffer out again when no size fitted read the same figure, and taking one out left the driver's pin
without its extracted wire (5 ps early in a scratch session). Reading the extraction again after the
passes restores every wire; the worst path (-44.3 ps, as before the step) starts at a leaf whose
launch had no room. Why the session read -906.6 ps before the reread was not traced.

Sizing and single registers
---------------------------

.. code-block:: text

   eco: setup round 1, worst slack -17.9 ps on the repairer's wires, -17.9 ps extracted, 22 endpoints under the margin
   eco: setup round 2, worst slack -18.0 ps on the repairer's wires, -18.0 ps extracted, 19 endpoints under the margin
   eco: register round 1, 19 moved, worst setup 11.1 ps
   eco: 19 register clock moves, worst setup 11.1 ps, worst hold -14.2 ps on the extraction
   eco: 79 hold buffers
   eco: 482 cells new, resized or moved, 813 nets on them

Sizing, now through the database for the slew and clock-slew steps as well, read the same slack on
the repairer's wires as on the extraction. After it, every endpoint under the margin lay on paths from
``g_port[1].u_containment.fenced`` to port 3's ordered output register and its pointers, or into port
1's ordered output register. The register step moved the fence flag onto the net above its leaf's
skew buffer (clocked 30.6 ps earlier) and 18 capture registers onto later leaves within 25 um, for
example:

.. code-block:: text

   eco: register g_port[3].u_ingress.u_ordered.out_data[4]$_DFFE_PP_ from clknet_leaf_16_clk_regs to
        clknet_leaf_4_clk_regs, setup -18.0 -> 20.0 ps, hold 18.2 -> 5.6 ps, clock 416.0 -> 459.7 ps
   eco: register g_port[1].u_containment.fenced$_SDFF_PN0_ from clknet_leaf_251_clk_regs to
        eco_skew_87_net, setup -8.9 -> 18.5 ps, hold 17.6 -> 18.9 ps, clock 419.2 -> 388.6 ps

A moved pin's new net has no extracted wire to it until the reroute, which the 10 ps setup margin
covers.

Route and extraction
--------------------

Every signal wire was taken out and routed again from the kept guides: 1 h 12 min at 12 threads, six
passes (38,030, 6,346, 4,649, 256, 5, 0), 797,440 um and 1,013,315 vias. The stage's extraction after
the reroute read setup -11.5 ps and hold -11.0 ps. The moved pins and the skew buffers' short nets were
timed without wire before the reroute, and hold lost most: the misses are scan-in pins of the moved
registers, whose new leaves arrive later than the stage reckoned.

Slack
-----

``signoff run --only slack`` (167 s):

.. code-block:: text

   fail setup/func/SS: -0.01148 ns, g_port[0].u_containment.fenced/QN to
        g_port[2].u_ingress.u_ordered.out_data[124]/D; 24 of 33774 endpoints miss, by 0.08681 ns in all
   fail hold/func/FF: -0.011009 ns, g_port[1].u_ingress.u_completion.out_data[41]/QN to
        g_port[1].u_ingress.u_ordered.out_data[112]/SI; 49 of 33768 endpoints miss, by 0.1035 ns in all
   fail hold/func/TT: -0.011284 ns, 9 endpoints; hold/func/SS: -0.008228 ns, 2 endpoints
   (the shift mode reads the same)

Setup misses at 24 endpoints against run 21's 443, by 87 ps in all against 3,594. The worst path now
starts at port 0's fence flag, which the register step did not reach since its slack stood at 10 ps
before the reroute. Each hold miss is a scan-in pin with several hundred ps of setup room, which a
buffer mends; that and the last setup paths are work for an ECO on this routed database.

Sign-off
--------

``signoff run`` at 10 jobs took 40 minutes:

.. code-block:: text

   SIGNOFF FAIL ctu_top (not signed off): 24 passed; failed: clocks, electrical; open: size, slack,
   goals, record; not applicable: frozen, antenna, rebuilt, faults

   FAIL  electrical  fail slew/func/SS: 27 pins over; worst _084258_/A2 0.3401 ns (at most 0.32)
   FAIL  clocks      fail port_skew/func/SS/clk: 0.04896 ns (at most 0.04715),
                     g_port[1].u_ingress.u_completion.out_data[118]/CLK at 0.4352, mean 0.3863;
                     11 of 2736 port registers over

Both failures are new and come from the stage's own edits. The slew misses lie behind the 133-load net
that the slew step split with a buffer, judged without wire. The port skew miss is a port register
clocked later by the useful skew, which does not yet respect the port skew limit. Both now stand in
``signoff/pending`` with their figures. ``drc`` (36 minutes), ``lvs``, ``equiv``, ``gatesim``, ``ir``,
``routing``, ``power``, ``mutants``, ``bench`` and ``coverage`` passed. Sign-off folder:
``build/signoff/ctu_top`` (not committed). ``check-lookup-latency`` ran again after the sign-off and
passed (7 cycles at every bank).

Own checks
----------

.. code-block:: text

   scan_shift ctu_top: 24 chains, 45150 scan flops, all passed
   PASS SLVT 8.4% (7031 of 84092 cells), at most 32%
   all levels: 44976 sinks, late arrival 378.5 to 481.5 ps (skew 102.9), early from 326.6 ps
   FAIL clock skew: 102.9 ps, at most 100 ps          (slow; insertion 481.5 ps)
   PASS clock skew: 76.8 ps, at most 100 ps           (fast; insertion 309.7 ps)
   FAIL flat setup func slow: worst slack -11.5 ps
   FAIL flat hold func fast: worst slack -11.0 ps     (-8.2 ps at slow; shift reads the same)

The skew across levels fell from 113.9 to 102.9 ps. The top's registers now start at 378.5 ps against
run 21's 366.2; the floor of 385.3 ps was not reached on leaves without hold or launch room.

Layout
------

.. image:: 22_top_route.png

The routed top after its ECO stage (``6_final.gds`` of this run, drawn by ``flow/scripts/layout_image.py``).
