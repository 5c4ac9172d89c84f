Run 05: first full pass
=======================

RTL of commit ce37718, flow of commit 800fdf7, run stage by stage with
``make -f flow/flow.mk place`` and then ``views`` from a copy of the
committed RTL, in ``build/mtt``. This is the first run past the clock tree.

Placement
---------

The retimed RTL met the issue's target for placed timing (WNS no worse than
-50 ps at SS with ideal clocks) for the first time.

.. code-block:: text

   stage 3_place
   setup ss: wns -49.0 ps, tns -440.8 ps
   hold ss: wns 16.6 ps, tns 0.0 ps
   setup ff: wns 195.7 ps, tns 0.0 ps
   hold ff: wns -12.3 ps, tns -617.5 ps
   utilization 57.3% (23808 um2 of 41576 um2 core, cells, taps and macros)
   standard cells 70181, flops 0 unswapped, 13621 scan
   SLVT cells 1887 (2.7%)

The core is 288.36 x 144.18 um at 53.8% of the synthesized area.

Clock tree
----------

``split_clock_gates`` turned the 192 clock gates of synthesis into 368, each
beside its registers. Hold repair with its 20 ps margin then added 12,115
delay cells, nearly all between scan flops of different leaves.

.. code-block:: text

   stage 4_cts
   setup ss: wns -320.4 ps, tns -58652.5 ps
   hold ff: wns -17.5 ps, tns -422.1 ps
   standard cells 84263, flops 0 unswapped, 13621 scan

   report_clock_latency, core_clk at SS, rise
    260.08         network latency leaf_table.bank[1].memory.memory/clk
            391.00 network latency rx_port.s2_key[1]$_DFFE_PP_/CLK
    260.08  391.00 latency
            130.93 skew

The tree misses both targets, 350 ps of insertion and 80 ps of skew. Two
causes stand out. The SRAM clock pins hang on a twin of the nearest free
register leaf, but most registers around them sit behind a clock gate and
its subtree, so the SRAMs are clocked 70 to 130 ps early. And the gate copies
still get a subtree of one or two levels below them, so gated registers
arrive a gate and a buffer level after the free ones. The worst setup paths
after the tree are clock-gate enables (``tx_port.s1_hit`` into the enable of
a gate), whose gate is clocked about 120 ps before its registers and whose
enable net now fans out to every copy.

Global route and repair
-----------------------

.. code-block:: text

   Total          5124206       1523873           29.74%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:01:26

   setup repair: 1392 violating endpoints, WNS -234.0 ps
   final |  8 removed | 1691 resized | 27 inserted | WNS -36.960 | 71 endpoints
   [INFO RSZ-0051] Resized 1691 instances: 102 up, 0 up match, 0 down, 1589 VT

   stage 5_global_route
   setup ss: wns -48.1 ps, tns -1737.0 ps
   hold ss: wns 35.9 ps, tns 0.0 ps
   setup ff: wns 188.8 ps, tns 0.0 ps
   hold ff: wns 0.7 ps, tns 0.0 ps
   utilization 62.7% (26065 um2 of 41576 um2 core, cells, taps and macros)
   standard cells 86271, flops 0 unswapped, 13621 scan
   SLVT cells 5536 (6.4%)

Global routing ended without overflow. Setup repair on its parasitics took 3
minutes, most of it by moving cells to SLVT. The worst remaining paths are in
the tracker (``inval.resume_page`` into ``tracker.hit_group``, -48 ps) and
the engine's table passes.

Detailed routing
----------------

The first detailed route (``flow/route.tcl`` as committed in 800fdf7, router
passes up to 64) ran its pin access and its first pass in 45 minutes at
8 threads and 31 GB, and ended that pass with 48,577 violations. Its second
pass went at the same pace, about 5 minutes for each tenth of the die, so
the route would not have ended in the hours left, and it was stopped. The
stage was then split in two (commit 8614e7d), and detailed routing was run
again by hand from the saved ``5_1_global_route.odb``, with
``MTT_ROUTE_ITERATIONS=1``:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 48577.
   [INFO DRT-0195] Start 1st optimization iteration.

The router counts its passes from 0, so a limit of 1 lets two passes run.
The second pass ended with 12,162 violations, and the fill after it then
stopped, since its list held only the RVT fillers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12162.
   route: 12162 router violations
   [ERROR DPL-0050] No fillers found for LVTN.

The database was written only after the fill, so the routing was lost.
Commit 275836e writes it before the fill and lists the fillers of every
flavour. No routed database, GDS or whole sign-off run exists from run 05.

What was not run
----------------

Extraction, the GDS, the hand-off views, the whole sign-off run and the
routed-design checks of ``make signoff`` (scan shift and reset on the final
netlist, the targets from the routed database, the bus plan's layers) were
not reached. The bus plan's stations were checked on the placement, and the
scan shift, the reset simulation and the targets on the netlist and database
after global routing (below).

Checks on the repaired global route
-----------------------------------

The project's own checks were run on the database and netlist after global
routing and repair (``5_1_global_route.odb``, and a netlist written from it
with ``write_verilog``), with ``MTT_CHECK_ODB`` and ``MTT_BUILD`` pointing
there. The clock figures use wires estimated from placement, since no SPEF
exists.

.. code-block:: text

   PASS core_aspect 288.36x144.18um 2:1
   PASS die_aspect 297.00x148.50um 2:1
   PASS utilization_floorplan 53.8% 54+-1%
   PASS utilization_final 62.7% -
   PASS slvt_share 6.4% <=35%
   FAIL clock_insertion_ss 372.9ps <=350ps
   FAIL clock_skew_ss 99.2ps <=80ps
   PASS clock_insertion_ff 276.6ps <=350ps
   PASS clock_skew_ff 75.6ps <=80ps
   FAIL signal_layers unmeasured <=M7
   PASS power_layers M8,M9 M8,M9

   make check-reset
   PASS 12 control outputs known for 2000 core cycles after reset

   make check-scan
   PASS scan chain 0: 1686 flops, 258 bits shifted through
   ...
   PASS scan chain 7: 1687 flops, 257 bits shifted through
   PASS scan chain 8: 132 flops, 1812 bits shifted through
   PASS every scan chain shifts

The routing-layer target needs detailed wires, so it stays unmeasured.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - run 04
     - run 05
   * - setup WNS at SS, placed
     - -82.2 ps
     - -49.0 ps
   * - setup WNS at SS after the tree
     - -377.7 ps
     - -320.4 ps
   * - setup WNS at SS after global routing and repair
     - not run
     - -48.1 ps
   * - latest register clock at SS (estimated wires)
     - 466 ps
     - 373 ps
   * - clock skew at SS (estimated wires)
     - 204 ps
     - 99 ps
   * - global route overflow
     - 1 (probe)
     - 0
