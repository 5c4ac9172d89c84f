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

![routed layout, run 06](runs/06_routed.png)

## Status

Not signed off. The latest routed run is run 06 (RTL ce37718), whose misses
stand in `signoff/pending` with their figures and causes. Run 09 (commit
b9d7bff, RTL of 7858d4d with the RTL's 200 clock gates) is the first build
of the present design through detailed routing, by `make signoff` in a fresh
clone with an empty build folder. Its tree stage now repairs setup on the
built tree before hold, which took setup after the tree from -246.5 ps to
-27.3 ps, and global routing with its two repair rounds ended at -4.7 ps
(TNS -12.6 ps) and +2.7 ps of hold at FF, with no overflow. Its detailed
routing ran for 3 h 37 min at 14 threads through eleven passes (38,943
violations after the first, 132 after the eleventh) and was stopped in the
twelfth at the end of the working day, so no routed, extracted or signed-off figure of the
present design exists yet, and the run goes on from detailed routing (the
stages are keyed on their inputs' content and resume from the last one
that finished). The run 09 record gives each stage's wall time, CPU time
and peak memory, the causes of the setup misses after the tree, and a study
of why the detailed router is slow. Commit 3462f25 then changed the RTL at
the two causes that the tree's worst paths showed (a registered `not done`
in the tracker, and the crossbar's fill gate opened on any claim), so the
next build starts from synthesis again.

A whole `make signoff` still takes more than a working day's five hours:
run 09 needed 62 minutes to reach detailed routing, and the router took
more than 3 h 37 min at 14 threads (eleven passes, not finished).

The outline is frozen: the die is 297.00 x 148.50 um and the core 288.36 x
144.18 um, set as fixed figures by the floorplan. Later RTL changes need a
reason from a report, a review or a failing test.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS with OCV | 1.0 GHz, slack >= 0 | -212.0 ps WNS, -22.6 ns TNS extracted (run 06); -4.7 ps, TNS -12.6 ps after global routing and repair (run 09) | run 06; run 09 |
| ring clock | 200 MHz | met | run 06 |
| hold at FF | >= 0 | -14.0 ps extracted (run 06); +2.7 ps after global routing (run 09) | run 06; run 09 |
| throughput | 1,980 hits per 1,000 cycles | 2,000 | bench `workload`, commit 25ff411 |
| hit latency rx / tx | at most 10 cycles | 5 / 5 in `workload`, worst 10 / 9 in `latency`, on the RTL | bench, commit 882f4a8 |
| races | no stale translation | the `race` run passes and reaches every race (fill in flight 22, allocation 5, purge after the fill stations 6, resume during a drain 11); a copy with a rule broken fails it | `make bench-races bench-race-cases`, commit 882f4a8 |
| size | about 50,000 cells | 68,259 synthesized with the RTL's 200 gates, 75,552 after global routing (run 09) | run 09 |
| SLVT share | at most 35% | 8.5% after global routing | run 09, `make check-targets` |
| outline | twice as wide as tall, 54% | core 288.36 x 144.18 um at 53.6%, die 297.00 x 148.50 um | run 09, `make check-targets` |
| scan | full scan, 9 chains | 13,626 scan flops, 8 chains of 1,686 to 1,687 and one of 132; every chain shifts on run 06's final netlist | run 08 (floorplan check); run 06, `make check-scan` |
| insertion delay at SS / FF | at most 350 ps | 390.7 / 289.5 ps extracted (run 06); 282.7 / 194.4 ps on placement estimates (run 09) | run 06; run 09, `make check-targets` |
| skew at SS / FF | at most 80 ps | 121.7 / 91.0 ps extracted (run 06); 54.5 / 39.9 ps on placement estimates (run 09) | run 06; run 09, `make check-targets` |
| global route overflow | none | 0 | run 09 |
| detailed routing | clean | 0 router violations after nine passes in 3 h 48 min at 8 threads (run 06); 132 violations after eleven passes in 3 h 37 min at 14 threads, stopped unfinished (run 09) | run 06; run 09 |
| DRC, LVS | clean | pass on run 06's routing with the final views written before extraction | run 06, final stage of commit b74989b |
| static IR drop | 2% per rail | 4.99% / 5.11% (run 06, sign-off); 1.75% / 1.83% at placement with the macro grids (run 08, `make check-ir`) | run 06; run 08 |
| bus plan | stations and layers | 29 of 33 buses pass; 4 put 11 to 14% of their wire above the plan's layers | run 06, `make check-bus-plan` |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL on run 06 (slack, electrical, clocks, ir); the present design has not been through a whole sign-off run | run 06, `runs/signoff.csv` |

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
in run 09, its detailed routing more than 3 h 37 min at 14 threads, and the sign-off
run 42 minutes at `-j 8` in run 06. `scripts/stage_times.py` lists each
stage's wall time, CPU time and peak memory from the logs of a build made
with `OPENROAD="/usr/bin/time -v openroad"` and `YOSYS="/usr/bin/time -v
yosys"`. The release build runs alone with `make signoff THREADS=12`.
