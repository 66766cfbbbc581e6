# Siarnaq-CTU

Siarnaq-CTU is the unordered-I/O-aware containment unit of a CXL 3.x switch. It owns the fabric tags of
four x16 edge ports: it re-tags non-posted requests on their way into the fabric, restores the original
tag on the completions that come back, holds posted writes behind earlier unordered-I/O writes of their
port, and fences a port whose link goes down. It is built in ASAP7 at 1.06 GHz (943 ps) as the top level
`ctu_top` with four copies of the hardened partition `ctu_bank` and twelve SRAMs.

![ctu_top routed after its repair stage, run 26](runs/26_top_route.png)

The specification is in `doc/` (reStructuredText): `doc/specification.rst` is the plan with its
floorplan, clocking and derived budgets, `doc/interface.rst` defines everything seen at the ports and
registers, `doc/integration.rst` is for chip integration, and `doc/design_review.rst` keeps both plan
reviews.

## Status

The first pass through the flow reached every level, and `make flow` has built both levels from an
empty build folder (run 18): the bank at 8 threads, then the top at 12 threads from the routed bank's
views. The bank is signed off (`SIGNOFF PASS`, runs 16 to 18, the same figures each time). The RTL was
frozen at commit e3c6e2a (see the specification's RTL freeze) and has changed once since, for a failing
test (commit 81502d8). The top is not signed off. Run 20 built it from its floorplan, with rows in the band alone
and its tie cells kept, through the ECO stage, which routes every wire again after its edits, to GDS.
Its sign-off missed only setup, by 14.2 ps at 52 endpoints, besides the standing size and throughput
rows; hold, slew, clock slew, IR drop, gate-level simulation, LVS and DRC passed. Run 21 took the same
route through the ECO stage again: its sign-off ended `SIGNOFF OPEN` with no failed check, setup
-28.5 ps at 443 endpoints being the one timing miss, and flat hold across both levels now passes.
Run 22 took that route through the ECO stage with useful skew (clock leaves later by buffers ahead of
their drivers, then single registers moved to a nearby clock net): setup -11.5 ps at 24 endpoints and
hold -11.0 ps at 49 scan-in pins after its reroute; its sign-off also failed the slew limit at 27
pins and the port clock skew at 11 port registers, both from the stage's new edits. A repair stage on
the routed database (commit 9798555) followed the ECO stage in run 23, but the machine stopped while it
routed, and nothing of that run was kept. On a new machine, run 24 built the bank again from an empty
build folder (`SIGNOFF PASS`, the same figures) and the top as far as the repairs at global routing,
with the bank clock pins aimed by the bank's own insertion, which its views now carry; there, hold repair
took 10,315 buffers where run 20 took 2,327, and the stage was stopped. The own clock-tree check had counted
the SDC's clock driver into every bank register (26.3 ps); it now reads the SDC without drivers.
Run 25 took the same tree through global routing again with the delay cells `HB1xp67` to `HB4xp67`
freed for the hold repair there: 4,455 delay cells for the same 3,808 endpoints, and the stage ended at
setup -19.1 ps and hold -3.0 ps in the flow's mode after 77 minutes. Detailed routing then ended
without violation (1 h 26 min), and the ECO stage with its reroute left setup at -23.1 ps, hold at
-4.4 ps and 8 pins over the slew limit on its extraction. Run 26 took that database through the
repair stage to GDS: its round of edits (365 hold buffers, one slew buffer, 238 register moves and 83
port registers moved into the port window) was routed at the fourth attempt, after DRT-1231 had stopped
three, each on another untouched register pin, and left setup at -8.3 ps, hold at -10.8 ps and no pin
over the slew limit on its extraction; its sign-off had not ended when this was written.

| target | specification | measured | run |
|---|---|---|---|
| cells, `ctu_bank` at synthesis | 22,000 (size limit 66,000) | 23,450 at first synthesis, 45,827 after the second review | runs 01, 14 |
| cells, `ctu_top` at synthesis | 16,000 (28,000 after the plan review) | 72,831; 66,690 without buffers and ties, over the size limit of 48,000 | runs 04, 15, 17 |
| bank sign-off | `SIGNOFF PASS` | pass at commit 05a2ffe (run 11); with the RTL of the second review, pass (setup +4.3 ps at SS, hold +6.2 ps at FF, IR drop 0.47%, no pin over the slew limit), rebuilt from a clean build folder with the same figures, last on a new machine | runs 11, 14, 16 to 18, 24 |
| bank utilization after placement | 53% | 53.4% (05a2ffe), 53% (after the second review); 55.2% routed (`make check-utilization` fails) | runs 02, 14, 16 |
| SLVT share | at most 32% | bank 11.8% after the clock tree (run 03), 15.0% routed (run 16); top 8.6% routed | runs 03, 16, 20 |
| bank insertion delay, SS | 280 ps budget | 168 to 200 ps extracted (05a2ffe); 186.5 to 213.4 ps (mean 198.5) from an ideal edge at the pin, extracted, in the views of the second review's bank | runs 10, 24 |
| top insertion and skew | 595 ps and 100 ps across both levels | extracted: at most 481.5 ps with a skew of 102.9 ps at SS (113.9 in run 21), 309.7 ps and 76.8 ps at FF (`make check-clock-tree`); those figures count the SDC's clock driver (26.3 ps) into every bank register, and were not measured again with the corrected check | runs 21, 22, 24 |
| top sign-off | `SIGNOFF PASS` | run 22: `SIGNOFF FAIL`, setup -11.5 ps at 24 endpoints, hold -11.0 ps at 49 (FF), 27 pins over the slew limit and port clock skew 49.0 against 47.2 ps from the ECO stage's new edits; IR drop, gate-level simulation, LVS, DRC and equivalence pass. Run 21: `SIGNOFF OPEN`, setup -28.5 ps at 443 endpoints, no failed check | runs 20 to 22 |
| lookup latency, every bank | at most 7 cycles | 7 at banks 0 to 3 | bench `test=workload` |
| throughput, four egress streams | 4.0 headers a cycle | 3.63 (miss) | bench `test=workload` |
| posted writes, n = 2 pattern of the review | 0.47 a cycle | 0.50 | bench `test=ordering` |
| bench, twelve runs | pass | pass on both levels, about 30 s together | `signoff run --only lock,design,bench` |
| coverage, lines and branches | 90% | top 99.4% and 99.4% at commit 81502d8, bank 100% and 100% | `signoff run --only coverage` |
| mutants caught, all and control logic | 85% and 70% | top 30 of 30 and 19 of 20 at commit 81502d8, bank 29 of 30 and 20 of 20 | `signoff run --only mutants` |
| protocol models | no error in five minutes | ordering 7.6 M states, bank pipeline 14.9 M states | `make model` |

### Open

- The top is not signed off. Run 22 (run 20's route through the ECO stage with useful skew, sizing in
  two rounds on the extraction and single-register clock moves) misses setup by 11.5 ps at SS over 24
  endpoints, the worst from port 0's fence flag to port 2's ordered output register, and hold by
  11.0 ps at FF over 49 scan-in pins of registers that the stage moved to later leaves. The stage read
  +11.1 ps before its reroute, with the moved pins and the skew buffers' short nets timed without wire.
  Hold buffers on those scan-in pins, which have several hundred ps of setup room, and the last setup
  paths are work for the repair stage on the routed database (below). Run 22 also broke the slew limit
  at 27 pins (behind a net that the stage split, judged without wire) and the port clock skew at 11 port
  registers (49.0 against 47.2 ps); the ECO stage now holds port registers within the port skew limit
  (commit 9798555), which has not yet run through to a sign-off.
- `make signoff` has not been run from a clean checkout in one command. The top alone takes about 5.5
  hours from its floorplan to GDS at 12 threads (runs 20 and 21), the bank about 1.5 hours and the two
  sign-off runs about an hour, so the rebuild has run in stages, each from the stamps of the last.
  A new machine starts with an empty build folder, as run 24 did: the bank and its views took 1 h 43 min
  at 8 threads and its sign-off 89 minutes at 3 jobs.
- Clock skew across both levels read 102.9 ps at SS against 100 (run 22, extracted; 113.9 ps in run 21),
  but the own check counted the SDC's `BUFx4` clock driver into every bank register, 26.3 ps that the
  top's buffer at the bank pin already stands for, and the ECO stage's floor rested on the same figure
  (239.7 ps where the bank's tree takes 186.5 to 213.4 ps). Both are corrected (run 24), and the top's
  tree now aims the four bank pins at one depth by the bank's mean insertion; the corrected skew of a
  routed top has not been measured, since run 24 stopped at global routing.
- At global routing, hold repair takes most of the stage: about 4,400 iterations, one an endpoint and
  pass, each updating the global-route parasitics, 35 minutes in run 25 with the delay cells and about
  100 in run 24 with `BUFx2` alone. The worst endpoints are the stream input registers, whose minimum
  input delay is zero at the mean clock arrival and which miss by up to 67 ps at SS on the derated clock
  paths; the same repair on the tree's placement parasitics took 190 seconds, but the tree stage still
  leaves hold to global routing.
- The repair stage after the top's ECO stage (rounds on the routed database's own extraction with an
  incremental route, commit 9798555) completed its first run in run 26, in 5 h 24 min. Its incremental
  route stopped with DRT-1231 on register pins that the round had not touched in runs 23 and 26;
  clearing the named pins' nets (commit 999fab1) moved the stop to another pin twice, and the fourth
  attempt routed. Pin access found every pin reachable. Each attempt took 20 to 70 minutes on the top,
  about as long as routing every net again. The round's hold buffers and moved clock pins were judged
  without wire, and hold fell from -4.4 to -10.8 ps after the route.
- The port window holds the port registers within 47.15 ps less a 4 ps margin of their mean arrival
  (433.7 ps in run 26). 125 stream input registers (`tail_data`) sit early on the shortest branches
  (383.2 to 390.1 ps, 50 of them outside the limit itself), and no clock net within 25 um arrives inside
  the window; moving single registers cannot bring them in.
- `ctu_top` is 66,690 cells without buffers and ties against a planned 32,000 and the 1.5 times limit of
  the `size` check; the ungated heads added 3,766.
- The workload carries 3.63 headers a cycle against 4.0. Three quarters of the loss is pass 1's losers,
  which the RTL keeps out of pass 2 for timing; the plan's rule gave 3.89 in an unsynthesized copy, and the
  rest needs deeper UIO or posted staging (specification, Throughput).
- The bank's utilization after routing is 55.2% against 53% within 2 points.
- The Murphi models keep the held-tag answer to the late completion; the RTL uses tag generations.
- Weaknesses of the bench, found while the random power-on failure of run 17 was traced: the
  `uio_exhausted` part expects port 0's completions for tags 32 to 63 to reach their bank before the
  sweep does, an order that the interface specification does not fix, and it holds only because the
  traffic is now the same from every power-on state; the reference model takes a stale ordered
  completion in its unsure window as counted, which the unit did not do in one run from a random state
  on the RTL before the snapshot fix; and no directed run shows the snapshot fault from reset, since the
  interface specification says when `reqP_ready` must be high but not when it may be low.
- Two mutant survivors cannot be reached from the ports. In the bank, the ECC decoder's compare of a data
  bit other than bit 0 with its Hamming position acts only when that bit is in error, and `ECC_INJECT`
  inverts only word bits 0 and 1, so the bench does not check the correction of data bits 1 to 56. At the
  top, the egress clock-gate enable term `stored != 0` matters only while the output register is empty,
  and then nothing is stored and the entry that it writes is written again before it is read; it saves
  power and changes no output, but its proof does not finish on the top.

## Own checks

These checks cover what `signoff` does not measure. `make signoff` builds every level, runs `signoff run`
on each into `build/signoff/LEVEL`, and then runs all of them, each of which can also run alone. The
limits stand in `scripts/targets.txt`. A check that cannot run (a missing file, tool or section, a line
that it cannot read) fails. A check that fails, or has not passed on the current layout, has a row in
`signoff/pending` under its target's name, with its figure and the run that gave it. The two
simulations need Icarus Verilog (`iverilog`) besides Yosys.

| check | target | command |
|---|---|---|
| scan shift through every chain of the final netlist, bank and top with its banks | each `scan_out` repeats its `scan_in` after the chain's flop count, every scan flop on one chain | `make check-scan-ctu_bank`, `make check-scan-ctu_top` |
| four-state simulation of the top RTL in Icarus | no ready, egress valid, `apb_pready`, `apb_pslverr` or `scan_out` unknown after `rst_n` and `presetn` | `make check-reset-x` |
| bank utilization | 53%, within 2 points | `make check-utilization` |
| channels between the banks of a row | at most 12 um | `make check-channels` |
| die aspect, height over width | 1.3, within 0.01 | `make check-aspect` |
| SLVT share of standard cells, each level | at most 32% | `make check-slvt-ctu_bank`, `make check-slvt-ctu_top` |
| clock insertion and skew from `clk` to every flop and SRAM of both levels, slow and fast corners | at most 595 ps and 100 ps | `make check-clock-tree` |
| uncontended lookup latency of every bank, from the bench | at most 7 cycles | `make check-lookup-latency` |
| flat setup and hold across both levels with extracted parasitics, `func` and `shift`, slow and fast | no negative slack | `make check-flat-timing` |

`CHECK_STAGE=4_cts` points the database checks at an earlier stage, and `CHECK_PARASITICS=none` lets the
clock and flat timing checks run on placement estimates or without parasitics. Neither is a sign-off.

## Layout

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation model of the queue SRAM, whose kit model has other ports |
| `tb/` | top-level bench and its transaction-level reference model |
| `model/` | Murphi models of the ordering protocol and the bank pipeline |
| `constraints/` | SDC of each level, both modes |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts per level |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `scripts/` | the project's own checks |
| `runs/` | run table, run records and layout pictures |

## Tools

The design needs the installed `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD
and Yosys (with its built-in `read_slang`), Verilator, Icarus Verilog for the own checks' simulations
and, for `make model`, Debian's `rumur`. `signoff` is the project's sign-off: its checks are not
repeated here, and where it cannot serve the design the item stays open in `signoff/pending`.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` after installing what it needs, about 47 minutes from a clean clone against an aim of 20 (41 at commit 821382e beside a flow run, and about 6 more for coverage on both levels) |
| `make ci` | bench, mutants and coverage on both levels, the bank through placement with its checks, `signoff run --early` on both levels, the floorplan check |
| `make model` | both Murphi models (outside CI) |
| `make signoff` | every level through the flow, `signoff run` on each level, then the own checks (outside CI) |
| `make flow-ctu_bank-place`, `make flow-ctu_top-place` | one level through one stage (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `repair` at the top only, `finish`); each stage is redone when the content of its inputs changes |
| `make flow-ctu_bank-views` | the bank's LEF, Liberty for each corner (one corner a session) and GDS for the top |
| `make flow-ctu_top-views` | the top's LEF abstract, Liberty at SS and FF (one corner a session) and GDS for chip integration, also built by `make flow` |

`build/` holds every product. It may be a link to a cache folder.
