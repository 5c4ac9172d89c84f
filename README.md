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

![routed layout of release 1.0, run 14's final database](runs/14_routed.png)

## Status

Not signed off at this commit. Release 1.0 (tag `v1.0`, commit 12bdf64) was
signed off on run 14, whose `make signoff` gave **SIGNOFF PASS mtt: 27
passed**. Since then the RTL mends five faults found at the pins: a
whole-region invalidation or a region resume that met an allocation's confirm
left the old leaf in the slot cache, an error on a PTE group's first beat let
the second beat fill and pair with an older held beat, the idle sweep
reclaimed the leaf of a miss whose reads outlast it, a refilled hit could lose
its bank twice and return in 11 cycles, and a port accepted a request with 9
older responses inside. The bench holds a case for each, which fails on the
RTL of release 1.0 and passes now (they run inside the `protocol` run).

The mended RTL has not been signed off. Run 15, its first layout, missed
setup by 75.6 ps at global routing on paths through the mended tracker logic.
The tracker's compare range, data bus select, beat lookup and sweep check
were then restructured without a change at the pins, and run 16, the layout
of that RTL from an empty folder, reached global routing with setup at
-71.3 ps but a total of only -189.5 ps, all of it in the invalidation range
compare (hold at FF -0.8 ps at one endpoint). It routed with no router
violation, read -163.6 ps on the extracted parasitics in the same compare,
and its ECO stage reached +2.5 ps of setup and +5.0 ps of hold at FF before
routing its 511 changed nets, which left 9 router markers. The route repair,
touch-up, final stage and sign-off run of run 16 are still to come; the run
16 record gives what was measured and what is open. The
layout figures in the table below marked run 14 are those of release 1.0's
RTL. A `make signoff` from an empty folder takes about 7 hours on this
machine, against the 5-hour target, and the figures that rest on the
typical-only SRAM views (power, IR drop, paths through the macros) are
estimates.

The outline is frozen: the die is 297.00 x 148.50 um and the core 288.36 x
144.18 um, set as fixed figures by the floorplan. Later RTL changes need a
reason from a report, a review or a failing test.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS with OCV | 1.0 GHz, slack >= 0 | +3.50 ps WNS, TNS 0, routed and extracted, after the touch-up stage (-0.40 ps at one endpoint before it) | run 14, sign-off slack item |
| ring clock | 200 MHz | met, routed and extracted | run 14, sign-off slack item |
| hold at FF | >= 0 | +2.03 ps WNS in both modes (+3.83 ps in the touch-up stage's own view, whose port budgets take another reference register) | run 14, sign-off slack item |
| throughput | 1,980 hits per 1,000 cycles | 2,000 | bench `workload`, commit 25ff411 |
| hit latency rx / tx | at most 10 cycles | on the mended RTL: 5 / 5 in `workload`, worst 10 / 9 in `latency`, worst 10 / 10 in the refill case `hit_refill`; on run 14's final netlist (release 1.0's RTL): 5 / 5 and worst 10 / 9 at each of the four starts | bench, commit 673c60a; run 14, sign-off gatesim logs |
| races | no stale translation | the `race` run passes and reaches every race (fill in flight 22, allocation 5, purge after the fill stations 6, resume during a drain 11); a copy with a rule broken fails it; the `race` run passes on run 14's final netlist at each of the four starts (with seed 1: fills raced with invalidations in 4 groups, allocations raced 4 times; the race probe that counts each race is not in that build) | `make bench-races bench-race-cases`, commit 882f4a8; run 14, sign-off gatesim item |
| size | about 50,000 cells, at most 75,000 synthesized | 68,294 synthesized | run 16, synthesis report |
| SLVT share | at most 35% | 9.9% | run 14, `make check-targets` |
| outline | twice as wide as tall, 54% | core 288.36 x 144.18 um at 53.6%, die 297.00 x 148.50 um, 59.8% final | run 14, `make check-targets` |
| scan | full scan, 9 chains | 13,642 scan flops, 8 chains of 1,688 to 1,689 and one of 132; every chain shifts on the final netlist | run 14, `make check-scan` |
| insertion delay, `core_clk` / `ring_clk`, SS and FF, with OCV | at most 350 ps | tree stage, wires estimated: 297.5 / 207.3 ps at SS, 204.2 / 146.0 ps at FF; not yet measured routed | run 16, `scripts/check_targets.tcl` on the tree stage's database |
| skew, `core_clk` / `ring_clk`, SS and FF, with OCV | at most 80 ps | tree stage, wires estimated: 67.1 / 48.2 ps at SS, 49.2 / 38.3 ps at FF; not yet measured routed | run 16, `scripts/check_targets.tcl` on the tree stage's database |
| global route overflow | none | 0 | run 10 |
| detailed routing | clean | 7 markers after the ECO's route; the route repair stage's check in place finds none after its second round; the sign-off routing item passes | run 14 |
| DRC, LVS | clean | DRC: no marker of a judged rule; LVS: no short | run 14, sign-off drc and lvs items |
| static IR drop | 2% per rail | 1.67% (VSS), 1.25% (VDD), estimates with the SRAM power as stated | run 14, sign-off ir item |
| bus plan | stations and layers | 33 of 33 buses pass on the final database against the plan, whose layers are run 10's routes and whose bits, lengths and repeaters are run 14's | run 14, `make check-bus-plan` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | run 14, `make signoff` at commit 4cfd065 |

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
extracted parasitics and routing of the changed nets), the route repair stage
(the ECO route's last markers routed again, and the markers of its own last
pass checked again in place, in up to three rounds), the touch-up stage
(threshold-voltage swaps alone for the last setup, hold and slew misses, on
the repaired database's own extraction), the final database and GDS, to the hand-off views (`build/mtt/views`, listed with their sizes and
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
model` runs the protocol models (about five minutes at 4 threads).

Run times in run 10: 17 minutes from synthesis through the tree stage at 8
threads, 37 minutes of global routing, 46 minutes of detailed routing at 14
threads, 35 minutes for the ECO stage, about 7 for the final stage, GDS and
views, and 17 for the sign-off run at `-j 12`. On the machine of run 11
(2.0 GHz Xeon) the same stages took 27 minutes through the tree stage, 57 of
global routing and 2 h 4 min of detailed routing, at 2.7 times run 10's CPU
time; run 12 there took 39 minutes through the tree stage and 1 h 16 min of
global routing beside other work. `scripts/stage_times.py` lists each
stage's wall time, CPU time and peak memory from the logs of a build made
with `OPENROAD="/usr/bin/time -v openroad"` and `YOSYS="/usr/bin/time -v
yosys"`. The release build runs alone with `make -j 4 signoff THREADS=12`, so that the view sessions run side by side.
