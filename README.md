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

![routed layout of run 18's final database](runs/18_routed.png)

## Status

Signed off. Run 18 is the layout of the RTL at this commit (commit 3ad221c)
from an empty folder, and its `make signoff` (sign-off run at commit
f214f8d) gave **SIGNOFF PASS mtt: 28 passed**: setup +3.4 ps at SS, hold
+4.2 ps at FF in both modes, no router marker, DRC and LVS clean, the final
netlist equal to the RTL (`rtl`) and to the synthesized netlist (`equiv`).
Release 1.0 (tag `v1.0`, commit 12bdf64, run 14) is the last release. Since
then the RTL mends five faults found at the pins: a whole-region
invalidation or a region resume that met an allocation's confirm left the old
leaf in the slot cache, an error on a PTE group's first beat let the second
beat fill and pair with an older held beat, the idle sweep reclaimed the leaf
of a miss whose reads outlast it, a refilled hit could lose its bank twice
and return in 11 cycles, and a port accepted a request with 9 older
responses inside. The bench holds a case for each, which fails on the RTL of
release 1.0 and passes now (they run inside the `protocol` run, on the RTL
and in the sign-off's `gatesim` on both netlists). Of the project's own
checks, the clock-tree targets miss `core_clk`'s insertion delay (353.1 ps)
and skew (99.2 ps) at SS with OCV; both stand in `signoff/pending`, and
every other own check passes. The table gives run 18's figures. Run 18's
stages and its sign-off run add up to about 3 h 20 min of wall time on this
machine, against the 5-hour target for a `make signoff` from an empty folder.
The figures that rest on the typical-only SRAM views (power, IR drop, paths
through the macros) are estimates.

Every ECO of the layout is a stage of make's flow (the ECO, route repair and
touch-up stages in `flow/`); there are no other ECO scripts or metal patches.

The outline is frozen: the die is 297.00 x 148.50 um and the core 288.36 x
144.18 um, set as fixed figures by the floorplan. Later RTL changes need a
reason from a report, a review or a failing test.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS with OCV | 1.0 GHz, slack >= 0 | +3.4 ps WNS, TNS 0, routed and extracted | run 18, sign-off slack item |
| ring clock | 200 MHz | met, routed and extracted | run 18, sign-off slack item |
| hold at FF | >= 0 | +4.2 ps WNS in both modes | run 18, sign-off slack item |
| throughput | 1,980 hits per 1,000 cycles | 2,000, on the RTL and on run 18's final netlist | bench `workload`; run 18, sign-off gatesim logs |
| hit latency rx / tx | at most 10 cycles | on run 18's final netlist: 5 / 5 in `workload`, worst 10 / 9 in `latency`, worst 10 / 10 in the refill case of `protocol`, at each of the four starts | run 18, sign-off gatesim logs |
| races | no stale translation | the `race` run passes and reaches every race (fill in flight 22, allocation 5, purge after the fill stations 6, resume during a drain 11); a copy with a rule broken fails it; the `race` run passes on run 18's final netlist at each of the four starts (with seed 1: fills raced with invalidations in 4 groups, allocations raced 4 times; the race probe is not in that build) | `make bench-races bench-race-cases`, commit 882f4a8; run 18, sign-off gatesim item |
| size | about 50,000 cells, at most 75,000 synthesized | 62,069 cells, buffers and ties aside; 68,333 cells in the synthesized netlist as the sign-off counts them | run 18, sign-off size item |
| SLVT share | at most 35% | 10.5% | run 18, `make check-targets` |
| outline | twice as wide as tall, 54% | core 288.36 x 144.18 um at 53.7%, die 297.00 x 148.50 um, 59.9% final | run 18, `make check-targets` |
| scan | full scan, 9 chains | 13,676 scan flops, 8 chains of 1,693 and one of 132; every chain shifts on the final netlist | run 18, `make check-scan` |
| insertion delay, `core_clk` / `ring_clk`, SS and FF, with OCV | at most 350 ps | routed and extracted: **353.1 (miss)** / 143.3 ps at SS, 262.2 / 98.5 ps at FF | run 18, `make check-targets` |
| skew, `core_clk` / `ring_clk`, SS and FF, with OCV | at most 80 ps | routed and extracted: **99.2 (miss)** / 31.8 ps at SS, 79.0 / 28.6 ps at FF | run 18, `make check-targets` |
| global route overflow | none | none in the first global route; the second repair round's whole route left 88 gcells over capacity by one or two tracks, and detailed routing ended clean | run 18, global routing stage |
| detailed routing | clean | 0 markers after six router passes; 11 after the ECO's route; after the route repair stage the router's last pass still counted 6, none of which its check in place found; the sign-off routing item finds no violation, open or short | run 18 |
| DRC, LVS | clean | DRC: no marker of a judged rule; LVS: no short or open | run 18, sign-off drc and lvs items |
| static IR drop | 2% per rail | 1.70% (VDD), 1.67% (VSS), estimates with the SRAM power as stated | run 18, sign-off ir item |
| bus plan | stations and layers | 33 of 33 buses pass on the final database against the plan, whose figures and layers are run 18's | run 18, `make check-bus-plan` |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS mtt: 28 passed** | run 18, `make signoff`, sign-off run at commit f214f8d |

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
extracted parasitics, then the route of the changed nets in a session of its
own, tried again from the start, up to three times, with the nets at any pin
where the router stops for want of an access point rerouted), the route repair stage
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

Run times in run 18, on the 15-core machine, at 8 threads and 14 for the
routers: synthesis 1 minute, floorplan and placement 8, the tree stage 6,
global routing with its two repair rounds 25, detailed routing 53 (34.7 GB),
extraction 1, the ECO stage's repair about 5 and its route 28 in two tries
(33.5 GB), route repair 32 (34.0 GB), touch-up 4, the final stage 4, GDS 3,
the views 2 (four sessions side by side) and the sign-off run 26 at `-j 12`.
`scripts/stage_times.py` lists each
stage's wall time, CPU time and peak memory from the logs of a build made
with `OPENROAD="/usr/bin/time -v openroad"` and `YOSYS="/usr/bin/time -v
yosys"`. The release build runs alone with `make -j 4 signoff THREADS=12`, so that the view sessions run side by side.
