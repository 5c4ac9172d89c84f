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
seen at the ports and registers, `doc/protocol.rst` for the model-checked
translation protocol, `doc/bus_plan.rst`, `doc/integration.rst` and
`doc/design_review.rst`.

## Status

Not signed off. The design is at the trial-netlist stage; the table of
targets against measured results is filled from the runs recorded in `runs/`.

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
