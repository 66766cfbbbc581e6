Top ECO stage with the repairer's full moves
============================================

Run 21 took run 20's routed top (same floorplan, placement, tree and route) through the ECO stage
again, at 12 threads, with two changes: the setup repair used all of the repairer's moves with 5 ps of
margin (commit 2acec3a), and bank inputs kept 20 ps of hold margin (commit 04da8ba), against run 20's
flat hold miss at FF. The bank's ECO stage ran again with the new scripts, made no edit and wrote the
same database, so nothing below it ran again.

Bank input hold
---------------

A scratch session on run 20's routed top with the bank's fast view read hold at
``u_bank3/xin_index[4]`` as +6.5 ps, where flat timing with both netlists read -7.7 ps on the same
path: the view puts the bank's clock 14 ps earlier than its own netlist does. Every other bank input
had at least 18.3 ps in the view. The ECO stage now buffers each bank input under 20 ps; on run 21
that was 12 inputs, ten of them on bank 3 and two on bank 0, with one buffer each and two at
``xin_index[4]``.

ECO stage
---------

.. code-block:: text

   eco: 640 endpoints under the setup margin
   eco: worst setup slack 5.7 ps after repair
   eco: 24 endpoints under the hold margin
   eco: 25 hold buffers
   eco: 97 cells new, resized or moved, 258 nets on them

The repairer resized 69 cells (15 up, 54 threshold swaps), swapped pins on 27 and cloned one. The
reroute took 1 h 24 min at 12 threads, five passes (38,369, 6,500, 4,693, 187, 20, 0), 797,292 um and
1,011,460 vias, with no antenna violation. Its extraction read setup -28.5 ps and hold +3.6 ps.

The repair's +5.7 ps did not hold. It logged ``EST-0027 no estimated parasitics. Using wire load
models``: every net on a cell that the repairer changes loses its extracted wire and is timed with
none, so the repairer saw most of its gains on wires it had taken away (its worst slack went from
-44.3 to -17.2 ps after four resizes and four pin swaps). The same database read -36.1 ps before the
stage and -28.5 ps after it, both on extracted wires at SS in one session. Run 20's -20.5 ps after its repair was read the same
way.

Scratch repair trials
---------------------

Scratch sessions on run 20's routed database (``5_2_route.odb`` with its own extraction, -36.1 ps at
SS) tried the remedy: sizing and threshold swaps, which keep every wire, with the extraction read
again after each round.

.. list-table::
   :header-rows: 1

   * - Corners
     - Margin
     - Moves
     - Round 1, repairer / extraction
     - Round 2
   * - slow
     - 5 ps
     - sizing, threshold swaps; 11 pin swaps not barred
     - +5.6 / +2.6 ps, 406 resized
     - +5.5 ps
   * - slow
     - 10 ps
     - sizing, threshold swaps, no pin swaps
     - -19.1 / -19.1 ps, 599 resized
     - -19.1 ps
   * - slow and fast
     - 10 ps
     - sizing, threshold swaps, no pin swaps
     - -19.1 / -19.1 ps, 600 resized
     - not run

The first trial's figures do not stand: reading the extraction again after pin swaps gave 176
``STA-1651`` warnings (a swapped pin no longer on its net), so the swapped nets were timed without
their wires. Without pin swaps, sizing stops at -19.1 ps on the path from port 1's fence flag to
``g_port[3].u_ingress.u_ordered.out_data[44]``, whatever the corners loaded. That path crosses the
die through 23 cells, two of whose stages take 72 ps each, most of it wire, and its capture flop is
clocked 55 ps before its launch flop.

Commit 775a28e puts these rounds into the ECO stage (10 ps of margin at the top). Its first run on
the top read -19.1 ps after round 1 (656 resized, 220 endpoints under the margin) and was stopped in
round 2, as it could not reach GDS before the end of this stop; it is not a record.

A further scratch session on the same database, with both corners, grouped the 462 endpoints under
zero slack by the clock leaf that drives them: 129 leaves. On 84 of them, holding 269 of the
endpoints, the leaf could be clocked later by its worst setup miss within both the hold slack of its
flops at FF and the setup slack of the paths they launch at SS. A last scratch trial
downsized each such leaf's driver (``BUFx12`` down to ``BUFx3`` at most), one leaf at a time, while
the leaf's hold slack stayed over 2 ps, the setup slack of the paths it launches stayed positive and
its sinks' slew under 75 ps. A driver swap keeps the wires, and reading the extraction again changed
no figure. It resized 122 leaves, each moving its worst endpoint by 5 to 10 ps:

.. code-block:: text

   trial: start setup -36.1 tns -4104.3 hold -1.1
   trial: 122 leaves resized
   trial: after skew, extraction read again setup -38.9 tns -2262.3 hold -1.8

The total negative slack fell by nearly half, but the worst slack grew worse, since each leaf was
judged alone, and a larger delay than a smaller driver gives needs inserted cells on estimated
wires. Useful skew judged over all leaves together, with sizing, is the next ECO step; it has not
been written.

Sign-off
--------

``signoff run`` at 10 jobs took 47 minutes:

.. code-block:: text

   SIGNOFF OPEN ctu_top (not signed off): 26 passed; open: size, slack, goals, record; not applicable:
   frozen, antenna, rebuilt, faults

   OPEN  slack   setup/func/SS: -0.028521 ns, g_port[1].u_containment.fenced/QN to u_crossbar.xin_hdr[474]/D;
                 443 of 33774 endpoints miss, by 3.594 ns in all

No check failed. The worst path ends in a 34 fF wire of 160 um from an ``OR3x4`` to a crossbar header
register, and its capture flop is clocked 65 ps before its launch flop. Hold passed at every corner and
mode; ``drc`` (189 of 945 windows), ``lvs``, ``equiv``, ``gatesim``, ``ir``, ``clocks``,
``electrical``, ``mutants`` (survivor 92, already listed) and ``levels`` passed. Sign-off folder:
``build/signoff/ctu_top`` (not committed).

Own checks
----------

.. code-block:: text

   scan_shift ctu_top: 24 chains, 45150 scan flops, all passed
   PASS SLVT 8.3% (6990 of 83795 cells), at most 32%
   FAIL clock skew: 113.9 ps, at most 100 ps          (slow; insertion 480.1 ps)
   PASS clock skew: 84.5 ps, at most 100 ps           (fast; insertion 309.1 ps)
   FAIL flat setup func slow: worst slack -28.5 ps
   PASS flat hold func fast: worst slack 4.7 ps
   PASS flat hold shift fast: worst slack 4.7 ps

Flat hold passes at both corners in both modes with the bank input margin. ``check-lookup-latency``
ran before the sign-off had written its report and failed on the missing file; run again after it, it
passed (7 cycles at every bank).

Layout
------

.. image:: 21_top_route.png

The routed top after its ECO stage (``6_final.gds`` of this run, drawn by ``flow/scripts/layout_image.py``).
