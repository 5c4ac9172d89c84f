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
size and the design is placed, but the RTL is not frozen: placed setup slack
at SS is still -275 ps, and no clock tree, routing or whole sign-off run has
been made yet. Open items stand in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS with OCV | 1.0 GHz, slack >= 0 | -274.9 ps WNS, -62.7 ns TNS after placement, ideal clocks | run 03 (commit 267c3dc) |
| ring clock | 200 MHz | met after placement (+2.3 ns) | run 03 |
| hold at FF | >= 0 | -12.0 ps before the tree | run 03 |
| throughput | 1,980 hits per 1,000 cycles | 2,000 | bench `workload` (signoff `--only bench`) |
| hit latency rx / tx | at most 10 cycles | 5 / 5 in `workload`, worst 9 / 9 in `latency` | bench |
| size | about 50,000 cells | 67,452 synthesized, 68,649 placed (16 tracker entries) | run 01, run 03 |
| SLVT share | at most 35% | 3.5% | run 03 |
| outline | twice as wide as tall, 54% | 286.20 x 143.10 um core, 54.1% at the floorplan | run 03, `scripts/check_floorplan.tcl` |
| scan | full scan, 9 chains | 13,405 scan flops, 8 chains of 1,659 to 1,660 and one of 132 | run 03 |
| insertion delay, skew | 350 ps, 80 ps | not measured (no tree yet) | |
| static IR drop | 2% per rail | not measured | |
| DRC, LVS | clean | not run | |

## Layout

| path | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `mtt` |
| `models/` | simulation models of the three SRAM macros |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the translation protocol (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys script and the OpenROAD Tcl flow, driven by make |
| `scripts/` | own checks (floorplan and scan targets) |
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

It runs `signoff run --only lock,design,bench,mutants`, synthesis through
global placement, `signoff run --early` on the placed database and the
floorplan check. `make signoff` rebuilds everything to GDS and runs the whole
sign-off. `build/` may be a link to a cache folder.
