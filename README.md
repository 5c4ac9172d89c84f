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

Not signed off. Run 06 is the first run routed to the end, through
extraction, the GDS, the hand-off views and a whole sign-off run; its misses
stand in `signoff/pending` with their figures and causes, and in the run 06
record. The flow has changed since in four places that run 06 has not
routed: the clock tree (gate copies as leaves, SRAM clocks on their own
branch), repair in two rounds after global routing, the final views written
before extraction, and an ECO stage on the extracted database (`make eco`,
`flow/eco.tcl`, whose output the final stage does not take yet). The first
two were judged at global routing on run 06's placement (run 07 probe).

RTL freeze: the RTL of commit ce37718 is frozen. The die is 297.00 x 148.50 um
and the core 288.36 x 144.18 um (runs 05 and 06). Later RTL changes need a
reason from a report, a review or a failing test.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS with OCV | 1.0 GHz, slack >= 0 | -212.0 ps WNS, -22.6 ns TNS extracted; -18.4 ps, -0.05 ns after global routing with the present flow | run 06; run 07 probe |
| ring clock | 200 MHz | met | run 06 |
| hold at FF | >= 0 | -14.0 ps extracted; +5.1 ps after global routing with the present flow | run 06; run 07 probe |
| throughput | 1,980 hits per 1,000 cycles | 2,000 | bench `workload`, commit ce37718 |
| hit latency rx / tx | at most 10 cycles | 5 / 5 in `workload`, worst 10 / 10 in `latency` | bench, commit ce37718 |
| size | about 50,000 cells | 68,961 synthesized, 70,181 placed, 75,808 routed (2,283 hold delay cells) | run 06 |
| SLVT share | at most 35% | 7.1% | run 06, `make check-targets` |
| outline | twice as wide as tall, 54% | core 288.36 x 144.18 um at 53.8%, die 297.00 x 148.50 um | run 06, `make check-targets` |
| scan | full scan, 9 chains | 13,621 scan flops, 8 chains of 1,686 to 1,687 and one of 132; every chain shifts on the final netlist | run 06, `make check-scan` |
| insertion delay at SS / FF | at most 350 ps | 390.7 / 289.5 ps extracted; 342.4 / 259.2 ps with the present tree on estimated wires | run 06; run 07 probe, `make check-targets` |
| skew at SS / FF | at most 80 ps | 121.7 / 91.0 ps extracted; 64.8 / 58.3 ps with the present tree on estimated wires | run 06; run 07 probe |
| global route overflow | none | 0 | run 06 |
| detailed routing | clean | 0 router violations; the sign-off router check passes on the final database written before extraction | run 06, final stage of commit b74989b |
| DRC, LVS | clean | pass, on the same database and its GDS | run 06, final stage of commit b74989b |
| static IR drop | 2% per rail | 4.99% on VDD, 5.11% on VSS, at the rx reorder register file | run 06 |
| bus plan | stations and layers | 29 of 33 buses pass; 4 put 11 to 14% of their wire above the plan's layers | run 06, `make check-bus-plan` |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 18 checks pass; slack, electrical, clocks and ir fail; routing, drc and lvs failed because the final database was written after extraction, and pass with the final stage of commit b74989b; structure and crossings failed on the configuration and pass since it lists the interface's constant ports and the ring handshake | run 06, `runs/signoff.csv` |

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
`runs/signoff.csv`, and beside it the project's own checks
(`make own-checks`, `scripts/checks.mk`):
a scan shift through every chain of the final netlist, a four-state reset
simulation of it in Icarus, the targets that the command does not measure
(outline, utilization, SLVT share, clock insertion and skew, routing layers)
and the bus plan's stations and layers. `make check-cases` shows each of
those checks failing on a bad copy. `MTT_BUILD=build/NAME` builds and
judges another folder (the sign-off configuration takes it as `-D build=`).
A whole flow to GDS takes about 4 hours 35 minutes at 8 threads, 3 hours 48
minutes of it in detailed routing (run 06); the sign-off run takes about
42 minutes at `-j 8` (run 06). `build/` may be a link to a cache folder.
