Bank with the mended RTL, lost with its machine
===============================================

The first layout of ``ctu_bank`` with the RTL mends after the freeze (tag generations through
``rst_n``, the expiry scan's round robin and the four armed ECC injections; see the specification's
RTL freeze). It ran at 8 threads from an empty build folder, with the flow of commit 0749a28, whose
bank stages ended with the ECO stage and its full reroute. The machine stopped during the repair stage
that was then added for the bank, and nothing of the run was kept; the figures below are those that
the stage logs printed while it ran.

Stages
------

Synthesis gave 47,838 cells, 2,011 more than run 24's 45,827. Placement left about 56% of the core
(8,225 um²) against 53% before the mends. The tree stage took 11 minutes and ended at +22.4 ps of
setup. Global routing took 15 minutes and ended at +13.6 ps with no overflow (535,839 um of guides).
Detailed routing took 39 minutes at a peak of 18.9 GB and seven passes to no violation (23,354 to 0),
for 442,986 um of wire and 668,493 vias.

ECO stage
---------

On the routed database's extraction the stage read setup -18.8 ps at 131 endpoints under its margin,
the worst from the input ``in_index`` to the ordered tags' valid bits (``u_np_tags``), and one data net
over the slew limit (net10092, 112 loads), which it split. Sizing resized 84 cells and read +0.06 ps
before the reroute. The stage then routes every signal net again from the kept guides (eight passes),
and the final report read setup -36.7 ps with a TNS of -4,256 ps over 309 endpoints, and hold +6.2 ps.
The full reroute cost more setup than the stage's edits had gained.

The repair stage, which mends on the routed database's own extraction with an incremental route, was
added for the bank at that point. Its first round read setup -36.7 ps at 309 endpoints and 15 pins
over the slew limit, and put one slew buffer on a net of 44 loads; the machine stopped during its route.

What followed
-------------

Run 28 builds the bank again with the ECO stage left out: the repair stage starts from the routed
database, in two rounds of edits with an incremental route each, so that the wires of untouched nets
stay as detailed routing left them.
