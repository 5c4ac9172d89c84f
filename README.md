# Illkirch-MTT

Illkirch-MTT is the memory-key translation engine of a 400 Gb/s RDMA NIC with
on-demand paging. It turns a memory key and a 64-bit virtual address from the
receive and transmit DMA engines into a 52-bit host physical address, checks
the key's bounds and rights, fetches missing translations from host tables over
a 256-bit AXI4 master, posts page-fault events for the driver, and applies
range invalidations from the NIC's command processor. It is one flat ASAP7
block at 1.0 GHz with 18 SRAM macros.

The specification is in `doc/` (reStructuredText): `doc/specification.rst`
for the design, floorplan and clocking, `doc/interface.rst` for everything
seen at the ports and registers, `doc/bus_plan.rst`, `doc/integration.rst`
and `doc/design_review.rst`. `doc/protocol.rst` states the translation
protocol as the Murphi models in `model/` check it (`make model`).

![routed layout, run 09 before its ECO stage](runs/09_routed.png)

## Status

Not signed off. Run 09 (commit b9d7bff, RTL of 7858d4d) is the first build
of the present design through detailed routing, by `make signoff` in a fresh
clone with an empty build folder. Its router was bounded to eight passes,
after which 168 violations were left, 164 of them on the clock nets under
the tree's wide-wire rule. Extracted, the routed design misses setup at SS by
84.9 ps (359 endpoints) and hold at FF by 11.8 ps (49 endpoints). Its ECO
stage repaired both on the extracted parasitics but had to route nearly
everything again, and it was stopped in its routing. The final stage and
part of the sign-off run were run by hand on the routed database without the
ECO, so the figures below marked run 09 are of that database, and no result
comes from a whole chain. The misses stand in `signoff/pending`. The run 09
record gives the causes and what was changed for the next run: the wide-wire
rule now starts at M5 (commit 1124730), the trunk buffers no longer share
their nets' names (bf6d507), and each global-route repair round ends with a
whole route (a3e3313). Run 10, with the RTL fixes of 3462f25, has reached
global routing.

A whole `make signoff` still takes more than a working day's five hours:
run 09 needed 62 minutes to reach detailed routing, 2 h 54 min for eight
router passes at 14 threads, and its ECO stage's routing more than 1 h 30
min before it was stopped.

The outline is frozen: the die is 297.00 x 148.50 um and the core 288.36 x
144.18 um, set as fixed figures by the floorplan. Later RTL changes need a
reason from a report, a review or a failing test.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS with OCV | 1.0 GHz, slack >= 0 | -84.9 ps WNS, -6.9 ns TNS, 359 endpoints, routed and extracted before the ECO stage | run 09, sign-off slack item |
| ring clock | 200 MHz | met | run 06 |
| hold at FF | >= 0 | -11.8 ps, 49 endpoints, routed and extracted before the ECO stage | run 09, sign-off slack item |
| throughput | 1,980 hits per 1,000 cycles | 2,000 | bench `workload`, commit 25ff411 |
| hit latency rx / tx | at most 10 cycles | 5 / 5 in `workload`, worst 10 / 9 in `latency`, on the RTL | bench, commit 882f4a8 |
| races | no stale translation | the `race` run passes and reaches every race (fill in flight 22, allocation 5, purge after the fill stations 6, resume during a drain 11); a copy with a rule broken fails it | `make bench-races bench-race-cases`, commit 882f4a8 |
| size | about 50,000 cells | 68,259 synthesized with the RTL's 200 gates, 75,082 routed (run 09); 68,394 synthesized (run 10) | run 09; run 10 |
| SLVT share | at most 35% | 8.5% routed | run 09, `make check-targets` |
| outline | twice as wide as tall, 54% | core 288.36 x 144.18 um at 53.6%, die 297.00 x 148.50 um | run 09, `make check-targets` |
| scan | full scan, 9 chains | 13,626 scan flops, 8 chains of 1,686 to 1,687 and one of 132; every chain shifts on run 06's final netlist | run 08 (floorplan check); run 06, `make check-scan` |
| insertion delay at SS / FF | at most 350 ps | 268.7 / 196.2 ps extracted | run 09, `make check-targets` |
| skew at SS / FF | at most 80 ps | 69.6 / 60.2 ps extracted | run 09, `make check-targets` |
| global route overflow | none | 0 | run 09 |
| detailed routing | clean | 0 router violations after nine passes in 3 h 48 min at 8 threads (run 06); 168 violations after eight passes in 2 h 54 min at 14 threads (run 09) | run 06; run 09 |
| DRC, LVS | clean | DRC: 4 markers of judged rules in 90 of 450 windows, the router's own leftover markers on a wide clock net; LVS: 3 shorts left by the router | run 09 before its ECO stage, sign-off drc and lvs items |
| static IR drop | 2% per rail | 2.16% / 1.85% on the routed database (`make check-ir`); the sign-off tool's IR item could not read run 09's netlist | run 09 |
| bus plan | stations and layers | 30 of 33 buses pass; two put 12% and 24% of their wire above the plan's layers, and one has 516 capture bits against 492 planned | run 09, `make check-bus-plan` |
| sign-off | SIGNOFF PASS | not run whole on the present design; on run 09's routed database before its ECO, placement, grid, macros, corners and clocks pass, and slack, electrical, routing, LVS, DRC and parasitics fail, while power and IR could not read the netlist | run 09, `signoff run --only` |

## Layout

| path | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `mtt` |
| `models/` | simulation models of the three SRAM macros |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the translation protocol (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys script and the OpenROAD Tcl flow, driven by make |
| `scripts/` | own checks: floorplan and scan targets, scan shift, reset, targets, bus plan |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records and layout pictures |

## Tools

The build needs Yosys (with `read_slang`), OpenROAD, OpenSTA, KLayout,
Verilator, Icarus Verilog and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`). Sign-off is the machine's `signoff` command;
only its SIGNOFF PASS counts as signed off. `make model` needs rumur (Debian
package `rumur`), and `make bench-races` needs jq.

## Commands

The test command, which CI runs on every landing:

    make test

It runs `signoff run --only lock,design,bench,mutants,coverage`, synthesis
through global placement, `signoff run --early` on the placed database and
the floorplan check (about 30 minutes in a CI trial on commit 25ff411, while
a routing run shared the machine).

`make signoff` rebuilds everything from synthesis through detailed routing, a
separate extraction of the routed database, the ECO stage (repair on the
extracted parasitics and routing of the changed nets), the final database and
GDS, to the hand-off views (`build/mtt/views`, listed with their sizes and
checksums in `views/MANIFEST`: GDS, netlist, SPEF, abstract LEF, Liberty at
SS and FF, and the SDC of both modes). It then runs the whole sign-off with
`--record` into `runs/signoff.csv`, and beside it the project's own checks
(`make own-checks`, `scripts/checks.mk`): a scan shift through every chain of
the final netlist, a four-state reset simulation of it in Icarus, the targets
that the command does not measure (outline, utilization, SLVT share, clock
insertion and skew, routing layers), the bus plan's stations and layers, and
the hand-off views against the final database and the constraints
(`make check-views`).
`make check-cases` shows each of those checks failing on a bad copy.
`MTT_BUILD=build/NAME` builds and judges another folder (the sign-off
configuration takes it as `-D build=`). `build/` may be a link to a cache
folder.

Other targets: `make check-ir` reads the static drop of the placed design
with the specification's macro estimates; `make bench-races` runs the race
test with a probe that counts the races it reaches, and `make
bench-race-cases` shows it failing on a copy with a race rule broken; `make
model` runs the protocol models (under two minutes).

Run times: the stages before detailed routing took 62 minutes at 8 threads
in run 09, its detailed routing 2 h 54 min for eight passes at 14 threads,
and the sign-off run 42 minutes at `-j 8` in run 06. `scripts/stage_times.py` lists each
stage's wall time, CPU time and peak memory from the logs of a build made
with `OPENROAD="/usr/bin/time -v openroad"` and `YOSYS="/usr/bin/time -v
yosys"`. The release build runs alone with `make signoff THREADS=12`.
