# Siarnaq-CTU

Siarnaq-CTU is the unordered-I/O-aware containment unit of a CXL 3.x switch. It owns the fabric tags of
four x16 edge ports: it re-tags non-posted requests on their way into the fabric, restores the original
tag on the completions that come back, holds posted writes behind earlier unordered-I/O writes of their
port, and fences a port whose link goes down. It is built in ASAP7 at 1.06 GHz (943 ps) as the top level
`ctu_top` with four copies of the hardened partition `ctu_bank` and twelve SRAMs.

![ctu_top routed with the RTL of issue 31 in the grown die, run 34](runs/34_top_route.png)
![ctu_bank routed with the mended RTL in its grown outline, run 30](runs/30_bank_route.png)

The specification is in `doc/` (reStructuredText): `doc/specification.rst` is the plan with its
floorplan, clocking and derived budgets, `doc/interface.rst` defines everything seen at the ports and
registers, `doc/integration.rst` is for chip integration, and `doc/design_review.rst` keeps both plan
reviews.

## Status

The RTL was frozen at commit e3c6e2a and has changed since for failing tests alone, each listed with
its test in the specification's RTL freeze: the posted queue's snapshot, and then the fence end under
traffic, the UIO head that sits out its port's flexible choice while no bank offers UIO tags, tag
generations that live through `rst_n`, the expiry scan's round robin with pass 1's pointer rule, four
armed ECC injections a bank, readys and egress valids held low from the assertion of `rst_n`, a UIO
head that passes its port's flexible turn whenever it loses pass 2, the timeout block's tag bits for the
reports of a stalled port with a recall register of their own, and reset synchronizers kept through
synthesis. On the mended RTL the bench, coverage and mutant checks pass on both levels
(figures below).

The bank was laid out with the mended RTL in run 28 and again in run 30, in an outline grown by 7.5%
to 130.032 x 122.85 um, since the mended RTL filled 58.1% of the old one against 53% within 2 points.
Run 30 gave `SIGNOFF PASS` with setup +6.6 ps at SS, hold +4.9 ps at FF, IR drop 0.65% and no pin over
the slew limit, at 54.2% routed, after a repair stage on the detailed route in place of the ECO stage
(about 3 hours to GDS at 8 threads and 1 h 48 min of sign-off at 4 jobs). The top's die grew with the
bank to 274.104 x 356.4 um. Run 29 found why global routing cost the top about 200 ps of setup: nets
that cross the queue SRAM row were routed round it on M2 and M3, and the top's global route is now
resistance-aware. Run 32 routed the top with the mended RTL in the grown die, on run 30's views: global
routing ended at +0.5 ps on its own parasitics, and detailed routing without violation after 1 h 42 min,
but on the extraction setup read -31.7 ps at 224 endpoints. The repair stage's one round sized that to
+5.3 ps, and its incremental route stopped with DRT-1231 on a pin that it had not touched, so the GDS
is the detailed route itself. Its sign-off (`SIGNOFF FAIL`) misses setup by 31.7 ps at SS, hold by
4.4 ps at one stream input register at FF, the slew limit at three APB port pins, clock-pin slew at
the typical corner (63.1 against 60 ps at 7 pins) and port clock skew at one register (47.6 against
47.15 ps), and its reset crossing names a synchronizer that synthesis merged with the core's; DRC,
LVS, IR drop (0.85%), equivalence, gate-level simulation, bench, coverage and mutants pass. The
top now skips the ECO stage, as the bank does, since the stage's full reroute lost what its edits gained.
Run 33 laid out the top again from synthesis with the RTL of issue 27, whose timeout tag bits took the
top from 72,941 to 98,671 cells at synthesis and its placement from 78% to 82%. Its sign-off
(`SIGNOFF FAIL`) misses setup by 44.4 ps at 1,410 endpoints at SS and hold by 10.2 ps at 30 endpoints
at FF, with no repair round on the detailed route; 47 pins exceed the slew limit at SS, most of them on
one net of the tag bits, and clock-pin slew at TT reads 81.8 ps at 5 pins. The reset crossing now
finds both synchronizers and every port register lies within the port skew limit. DRC, LVS, IR drop
(1.02%), power (234.2 mW), equivalence, gate-level simulation, bench, coverage and mutants pass, and
the `levels` check fails since the bank's run 30 sign-off predates three files that its bench compiles.
Run 34 laid out the top again from synthesis with the RTL of issue 31 (99,952 cells at synthesis), on
the same bank views. Its first start of global routing stopped with GRT-0183 in the stock
`repair_design`, and the top's post hook now runs that repair itself, after the setup and hold repairs.
Global routing ended at +20.1 ps of setup, its margin, and on the routed extraction setup reads
-17.1 ps at 40 endpoints and hold -4.4 ps at one, with no repair round; 49 pins exceed the slew limit,
most of them loads of one placement buffer's net. Its sign-off ends `SIGNOFF OPEN`: every miss lies
under a pending row (setup -17.1 ps at 40 endpoints at SS, hold -4.4 ps at one at FF, 18 to 42 pins over
the slew limit, clock-pin slew 63.5 ps at 4 pins at TT, the size limit and the throughput goal), and
DRC, LVS, IR drop (1.21%), power, equivalence, gate-level simulation, crossings, bench, coverage,
mutants and `levels` pass. The bank's whole sign-off ran again on the current RTL and bench and gave
`SIGNOFF PASS` with the figures of run 30.

| target | specification | measured | run |
|---|---|---|---|
| cells, `ctu_bank` at synthesis | 22,000 (size limit 66,000) | 23,450 at first synthesis, 45,827 after the second review, 47,838 with the mended RTL | runs 01, 14, 28, 30 |
| cells, `ctu_top` at synthesis | 16,000 (28,000 after the plan review) | 72,831; 66,690 without buffers and ties, over the size limit of 48,000; 72,941 with the mended RTL; 98,671 (89,544 without buffers and ties) with the RTL of issue 27; 99,952 (91,232) with the RTL of issue 31 | runs 04, 15, 17, 29, 31, 33, 34 |
| bank sign-off | `SIGNOFF PASS` | with the mended RTL in the grown outline, pass (setup +6.6 ps at SS, hold +4.9 ps at FF, IR drop 0.65%, no pin over the slew limit, run 30); in the old outline, pass (setup +1.3 ps, hold +5.1 ps, IR drop 0.48%, run 28); before the mends, pass at commit 05a2ffe (run 11) and with the RTL of the second review (runs 14, 16 to 18, 24) | runs 30; 28; 11, 14, 16 to 18, 24 |
| bank utilization | 53% | 51.8% after placement and 54.2% routed in the grown outline (`make check-utilization` passes); 55.6% and 58.1% in the old outline with the mended RTL; 53.4% (05a2ffe) and 53% (after the second review) before the mends | runs 30; 28; 02, 14 |
| SLVT share | at most 32% | bank 11.8% after the clock tree (run 03), 17.0% routed with the mended RTL (run 30); top 8.6% routed before the mends, 7.7% with them, 9.8% with the RTL of issue 27, 12.2% with that of issue 31 (`make check-slvt-ctu_top`) | runs 03, 20, 30, 32, 33, 34 |
| bank insertion delay, SS | 280 ps budget | 168 to 200 ps extracted (05a2ffe); 186.5 to 213.4 ps (mean 198.5) from an ideal edge at the pin, extracted, in the views of the second review's bank; 187.6 to 215.8 ps (mean 201.2) with the mended RTL in the grown outline | runs 10, 24, 30 |
| top insertion and skew | 595 ps and 100 ps across both levels | with the RTL of issue 31, extracted: 426.8 ps with a skew of 82.2 ps at SS, 285.6 ps and 69.5 ps at FF (`make check-clock-tree` passes, run 34); with the RTL of issue 27, 447.0 ps and 74.6 ps at SS, 290.2 ps and 60.1 ps at FF; with the mended RTL, 432.8 ps and 100.3 ps at SS (failed by 0.3 ps); before the mends, 481.5 ps and 102.9 ps at SS with the check of that time, which counted the SDC's clock driver into every bank register | runs 34; 33; 32; 21, 22 |
| top sign-off | `SIGNOFF PASS` | with the RTL of issue 31, run 34: `SIGNOFF OPEN`, setup -17.1 ps at 40 endpoints (SS), hold -4.4 ps at 1 (FF), 18 pins over the slew limit at SS (42 at FF), clock-pin slew 63.5 ps at TT, all under pending rows; DRC, LVS, IR drop (1.21%), equivalence, gate-level simulation, crossings, port skew and `levels` pass. With the RTL of issue 27, run 33: `SIGNOFF FAIL`, setup -44.4 ps at 1,410 endpoints (SS), hold -10.2 ps at 30 (FF), 47 pins over the slew limit, clock-pin slew 81.8 ps at TT and the `levels` check; DRC, LVS, IR drop (1.02%), equivalence, gate-level simulation, crossings and port skew pass. With the mended RTL, run 32: `SIGNOFF FAIL`, setup -31.7 ps at 224 endpoints (SS), hold -4.4 ps at 1 (FF), 3 pins over the slew limit, clock-pin slew 63.1 ps at TT, port skew 47.6 ps and the reset crossing; DRC, LVS, IR drop (0.85%), equivalence and gate-level simulation pass. On the RTL before the mends, run 22: `SIGNOFF FAIL`, setup -11.5 ps at 24 endpoints, hold -11.0 ps at 49 (FF), 27 pins over the slew limit and port clock skew 49.0 against 47.2 ps | runs 34; 33; 32; 20 to 22 |
| lookup latency, every bank | at most 7 cycles | 7 at banks 0 to 3 | bench `test=workload` |
| throughput, four egress streams | 4.0 headers a cycle | 3.63 (miss) | bench `test=workload` |
| posted writes, n = 2 pattern of the review | 0.47 a cycle | 0.50 | bench `test=ordering` |
| bench, twelve runs | pass | pass on both levels; the runs take 45.3 s together at the top and 47.6 s in the bank at commit eb8bef2 | `signoff run --only lock,design,bench` |
| coverage, lines and branches | 90% | top 99.5% and 99.5%, bank 100% and 100%, at commit 0ed2697 (function groups) | `signoff run --only coverage` |
| mutants caught, all and control logic | 85% and 70% | top 29 of 30 and 19 of 20, bank 28 of 30 and 20 of 20, at commit 0ed2697 (function groups) | `signoff run --only mutants` |
| protocol models | no error in five minutes | ordering 7.6 M states, bank pipeline 14.9 M states | `make model` |

### Open

- The top is not signed off. Run 34, its layout with the RTL of issue 31, misses setup by 17.1 ps at SS
  over 40 endpoints (worst from port 1's ordered FIFO tail valid to its tail pointer), hold by 4.4 ps at
  FF at one endpoint (a request FIFO output into a posted queue SRAM's data input), the slew limit at 18
  pins at SS and 42 at FF (most of them loads of `net19291`, 114 loads on one `BUFx24`), and clock-pin
  slew at TT (63.5 ps at 4 pins). Global routing met its 20 ps setup margin, and the extraction read
  37.2 ps worse. The repair round, which mends such misses on the extraction, ran with no round, since
  its incremental route stopped on DRT-1231 in runs 23, 26 and 32 and a retry takes about 45 minutes an
  attempt.
- At global routing this OpenROAD stops with GRT-0183 where a reroute finds no path in the 3D maze
  (run 34's first start); the top's post hook now runs the stock repair itself, which avoided it once,
  but nothing keeps it from coming back.
- `make signoff` has not been run from a clean checkout in one command. From global routing to GDS the
  top took over ten hours at 12 threads in runs 25 and 26 (global routing 77 minutes, detailed routing
  1 h 26 min, the ECO stage 1 h 57 min, the repair stage 5 h 24 min), and 3 h 13 min in run 32 without
  the ECO stage and with its repair round stopped (global routing 72 minutes, detailed routing 1 h 42 min);
  the bank takes about 3 hours to GDS at 8 threads and its sign-off 1 h 48 min at 4 jobs (runs 28 and
  30), and the top's sign-off 54 minutes at 12 jobs (run 32), so the rebuild has run in stages, each
  from the stamps of the last. The ECO stage (`flow/scripts/eco.tcl`) ran in the chain up to commit
  c8a903a and still runs alone as `make flow-ctu_top-eco`.
- At global routing, hold repair takes most of the top's stage: about 4,400 iterations, one an endpoint
  and pass, each updating the global-route parasitics, 35 minutes in run 25 with the delay cells and
  about 100 in run 24 with `BUFx2` alone. The worst endpoints are the stream input registers, whose
  minimum input delay is zero at the mean clock arrival and which miss by up to 67 ps at SS on the
  derated clock paths.
- The repair stage's incremental route stopped with DRT-1231 on register pins that its round had not
  touched in runs 23, 26 and 32; clearing the named pins' nets (commit 999fab1) moved the stop to another pin
  twice in run 26, and the fourth attempt routed. Each attempt took 20 to 70 minutes on the top (45 in
  run 32). The round's hold buffers and moved clock pins are judged without wire, and hold fell from
  -4.4 to -10.8 ps after the route in run 26.
- The port window holds the port registers within 47.15 ps less a 4 ps margin of their mean arrival
  (433.7 ps in run 26). 125 stream input registers (`tail_data`) sit early on the shortest branches
  (383.2 to 390.1 ps, 50 of them outside the limit itself), and no clock net within 25 um arrives inside
  the window; moving single registers cannot bring them in.
- `ctu_top` is 66,690 cells without buffers and ties (commit e3c6e2a) against a planned 32,000 and the
  1.5 times limit of the `size` check; the ungated heads added 3,766.
- The workload carries 3.63 headers a cycle against 4.0. Most of the loss is pass 1's losers, which the
  RTL keeps out of pass 2 for timing; the plan's rule gave 3.89 in an unsynthesized copy, and the rest
  needs deeper UIO or posted staging (specification, Throughput).
- The top's views target (`make flow-ctu_top-views`) wrote the LEF abstract (274.104 x 356.4 um, 1,892
  pins), Liberty at SS and FF and the GDS from run 32's final database; those views carry its timing
  misses.
- The Murphi models keep the held-tag answer to the late completion; the RTL uses tag generations.
- Weaknesses of the design found by reasoning and left as they are: a UIO head whose only offering bank
  is taken in pass 1 in every cycle waits as long as that lasts, which the interface specification
  allows. Such a head passes its port's turn after each loss of pass 2 while posted writes or ordered
  requests wait behind it, so it competes in every other flexible turn, and a bank that offers UIO tags
  in just the other turns would keep it waiting while they last. The timeout block keeps reports only of
  a stalled port, so a port whose egress stays ready takes the holding register's path of commit 871c94c,
  for which the interface specification's 166 cycles a report, 250 cycles to egress and 85,300 cycles
  were derived; they were not derived again. A report of a port whose egress has just become ready again,
  with its queue still full, may keep the holding register for longer than that derivation assumed,
  since it is kept only while the queue is full and the egress not ready. Kept reports have no bound of their own, and
  after a stall a port's fresh reports are kept while its kept ones go back, so under sustained expiry
  the port may stay outside the specification's figures for as long as that lasts. The queueing bound
  of 85,300 cycles is loose, the product of worst cases that do not occur together.
- Weaknesses of the bench, found while the random power-on failure of run 17 was traced: the
  `uio_exhausted` part expects port 0's completions for tags 32 to 63 to reach their bank before the
  sweep does, an order that the interface specification does not fix, and it holds only because the
  traffic is now the same from every power-on state; the reference model takes a stale ordered
  completion in its unsure window as counted, which the unit did not do in one run from a random state
  on the RTL before the snapshot fix; and no directed run shows the snapshot fault from reset, since the
  interface specification says when `reqP_ready` must be high but not when it may be low.
- The bench's runs took 44 to 48 s together on each level at commit eb8bef2, over the 40 s that keeps
  gate-level simulation and mutants quick. At commit 0ed2697 they took 119 s on each level with both
  levels' function groups running at once (8 and 6 jobs on 15 cores), a figure taken under load and not
  measured alone; CI took 31 minutes against its aim of 20 from a clean clone of commit
  1a5bd8b, most of it in the top's function group (31 minutes).
- Two mutant survivors cannot be reached from the ports. In the bank, the ECC decoder's compare of a data
  bit other than bit 0 with its Hamming position acts only when that bit is in error, and `ECC_INJECT`
  inverts only word bits 0 and 1, so the bench does not check the correction of data bits 1 to 56. At the
  top, the egress clock-gate enable term `stored != 0` matters only while the output register is empty,
  and then nothing is stored and the entry that it writes is written again before it is read; it saves
  power and changes no output, but its proof does not finish on the top.
- Top mutant 15 of run 34's draw survives and is a listed miss: it turns the timeout block's round robin
  among the recall registers of one port into a fixed priority by bank. No test has two banks recall
  reports of one port at once, and a test that shows the difference at the ports was not written.
- A third bank survivor appeared with the timeout block's tag bits: ordered index 167 of bank 0 never
  marked reported (mutant 11 of the bank's draw). The bank then reports that tag again on each pass of
  its scan, and the top queues stale `TIMEOUT` items for it, which act on nothing; in
  `expiry_report_range` the tag was reported 18 times, and the ports showed only one egress header a
  cycle later. No bound of the interface specification is broken, so no test catches it. Before the
  mend, the repeated reports held the bank's holding register behind a stalled port, which
  `expiry_report_once` saw. Test `expiry_round_robin` still passes, but its check of port 2's tag after
  port 1's release no longer tests the hold, since the tag now ends before the release. In
  `expiry_stalled_port` the other port's read ends about 110 cycles after issue against its bound of
  3,192, so a mend that still delayed reports by up to about 3,000 cycles would pass, and that read
  always takes index 0. `expiry_scan_wrap`, added for the bank's mutant 12, rests on the
  specification's loose 250 cycles from a report to its error completion.
- Weaknesses of the two tests of issue 31. `posted_behind_outranked_uio` hits the fault in only one of
  its four rounds, since whether another port outranks the UIO head in each of its turns depends on the
  phase of pass 2's rotation, which the ports do not show; its 60 cycles are loose (a mend that let the
  posted writes out in one turn of six would pass), it does not check the UIO read's own progress, and
  it uses a UIO read only, with `TIMEOUT` 0. `expiry_sustained` allows 1,009 error completions of other
  tags of a bank to pass a tag that has surely expired, against at most 249 on the mended RTL and 253 on
  871c94c; it runs 10,000 cycles of traffic at `TIMEOUT` 2 to 8 on one port, whose tags expire in banks
  0 and 1 only and are all UIO tags, so the three-periods check cannot fire and the 166 cycles between
  reports are not checked directly.
- `expiry_shared_port` (run 11 of both levels) has one port hold every UIO tag that banks 0 to 2 give and
  four of bank 3, all expiring together at `TIMEOUT` 100, while stray completions for bank 1 take part of
  the port's grants, so that its timeout queue stays full. From the interface specification (Timeouts)
  each bank's error completions then leave within 416 cycles of the expiry and of one another (166
  cycles between reports and 250 from a report to its error completion). In bench run 11 (seed 11) on
  the current RTL they leave at most 8 cycles apart in every bank. With the port queue's choice among the
  holding registers made a fixed priority by bank, banks 2 and 3 get no turn while banks 0 and 1 have
  reports, and the same run fails 417 cycles after the expiry. Its weaknesses: a lone port's UIO reads fill the banks in order, so the
  split is always 256, 256, 256 and 4 tags; it uses one port, UIO tags only and one `TIMEOUT`; and the
  416 cycles are loose against the 8 seen, so a choice that let a bank wait up to about 400 cycles
  would pass.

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
| `bash .ci/run` | the test command: `make ci` after installing what it needs; its three chains (the top's function group, the bank's, and the flow with its checks) run side by side and took 41 minutes from a clean clone at commit ac0089d, at low priority beside a bank layout run, against an aim of 20 (96 minutes one after the other at commit 2221dc0) |
| `make ci` | bench, mutants and coverage on both levels, the bank through placement with its checks, `signoff run --early` on both levels, the floorplan check |
| `make model` | both Murphi models (outside CI) |
| `make signoff` | every level through the flow, `signoff run` on each level, then the own checks (outside CI) |
| `make flow-ctu_bank-place`, `make flow-ctu_top-place` | one level through one stage (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `repair`, `finish`); `eco` also runs at the top alone, outside the chain of stages; each stage is redone when the content of its inputs changes |
| `make flow-ctu_bank-views` | the bank's LEF, Liberty for each corner (one corner a session) and GDS for the top |
| `make flow-ctu_top-views` | the top's LEF abstract, Liberty at SS and FF (one corner a session) and GDS for chip integration, also built by `make flow` |

`build/` holds every product. It may be a link to a cache folder.
