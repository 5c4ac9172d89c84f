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

![placement](runs/place.png)

## Status

Not signed off. The RTL, testbench, constraints and flow are complete at full
size. Run 05 meets the placement target of the trial netlist and is the first
run through the clock tree, global routing and repair; its detailed routing
had not finished when these figures were taken, so there is no GDS and no
whole sign-off run yet. The clock tree misses its insertion and skew targets.
Open items stand in `signoff/pending`.

RTL freeze: the RTL of commit ce37718 is frozen. The die is 297.00 x 148.50 um
and the core 288.36 x 144.18 um (run 05). Later RTL changes need a reason
from a report, a review or a failing test.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS with OCV | 1.0 GHz, slack >= 0 | -49.0 ps WNS, -0.44 ns TNS after placement (ideal clocks); -48.1 ps, -1.74 ns after the tree, global routing and repair | run 05 |
| ring clock | 200 MHz | met | run 05 |
| hold at FF | >= 0 | +0.7 ps after global routing and repair | run 05 |
| throughput | 1,980 hits per 1,000 cycles | 2,000 | bench `workload`, commit ce37718 |
| hit latency rx / tx | at most 10 cycles | 5 / 5 in `workload`, worst 10 / 10 in `latency` | bench, commit ce37718 |
| size | about 50,000 cells | 68,961 synthesized, 70,181 placed, 86,271 after the tree and hold repair (12,115 of them delay cells); 16 tracker entries | run 05 |
| SLVT share | at most 35% | 6.4% after global routing | run 05, `make check-targets` |
| outline | twice as wide as tall, 54% | core 288.36 x 144.18 um at 53.8%, die 297.00 x 148.50 um | run 05, `make check-targets` |
| scan | full scan, 9 chains | 13,621 scan flops, 8 chains of 1,686 to 1,687 and one of 132; every chain shifts in `make check-scan` on the netlist after global routing | run 05 |
| insertion delay at SS / FF | at most 350 ps | 372.9 / 276.6 ps after global routing (wires estimated from placement) | run 05, `make check-targets` |
| skew at SS / FF | at most 80 ps | 99.2 / 75.6 ps, same database | run 05, `make check-targets` |
| global route overflow | none | 0 | run 05 |
| detailed routing, DRC, LVS | clean | 48,577 router violations after the first pass; not finished | run 05 |
| static IR drop | 2% per rail | not measured | |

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
package `rumur`).

## Commands

The test command, which CI runs on every landing:

    make test

It runs `signoff run --only lock,design,bench,mutants,coverage`, synthesis
through global placement, `signoff run --early` on the placed database and
the floorplan check. `make signoff` rebuilds everything to GDS and the
hand-off views (`build/mtt/views`: abstract LEF, Liberty at SS and FF,
netlist, SPEF, GDS, SDC), runs the whole sign-off with `--record` into
`runs/signoff.csv`, and then the project's own checks (`scripts/checks.mk`):
a scan shift through every chain of the final netlist, a four-state reset
simulation of it in Icarus, the targets that the command does not measure
(outline, utilization, SLVT share, clock insertion and skew, routing layers)
and the bus plan's stations and layers. `make check-cases` shows each of
those checks failing on a bad copy. `build/` may be a link to a cache
folder.
