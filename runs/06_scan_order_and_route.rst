Run 06: scan chains by clock leaf, and the first routed database
================================================================

RTL of commit ce37718, flow of commit 0c36feb. Built from the committed
files in a fresh build folder with ``make -f flow/flow.mk
MTT_BUILD=build/mtt6 build/mtt6/5_1_global_route.odb``, then ``make
MTT_BUILD=build/mtt6 signoff``, 8 threads throughout. Synthesis, floorplan
and placement gave the same figures as run 05.

Hold delay cells
----------------

Run 05's hold repair after the tree added 12,115 delay cells. Following each
one, through any delay cells after it, to the pins it finally drives on run
05's database after global routing:

.. code-block:: text

   scan inputs (SDFH SI)                 11,519
   flop data inputs (SDFH D)                680
   inverters and gates                    2,281
   SRAM pins                                 35

The scan chains were stitched by location at global placement, so a chain
changed clock leaf 8,677 times, and a hop from a free register to a gated
one crosses up to 80 ps of skew. The 20 ps repair margin, on top of the
constraints' 10 ps of hold uncertainty, did the rest: counted on run 05's
tree before repair, with estimated parasitics at FF,

.. list-table::
   :header-rows: 1

   * - scan inputs with hold slack below
     - 0 ps
     - 5 ps
     - 10 ps
     - 20 ps
   * - chains by location (run 05)
     - 2,342
     - 3,376
     - 5,226
     - 10,597
   * - chains ordered by clock leaf
     - 272
     - 406
     - 610
     - 8,981

``restitch_scan_by_leaf`` (``flow/scan.tcl``) now re-orders every chain
after the tree: inside a chain the flops are grouped by the net at their
clock pin, and the groups follow their mean place in the old order, so the
chain keeps its course and the head, tail and scan ports stay as they were.
Leaf changes fell from 8,677 to 1,579. The repair margin is now 5 ps.

Tree and global routing
-----------------------

.. code-block:: text

   stage 4_cts                                run 05      run 06
   hold endpoints before repair               14,983       3,923
   hold buffers inserted                      12,115       2,283
   standard cells                             84,263      74,431

   stage 5_global_route
   setup ss: wns                             -48.1 ps   -132.1 ps
   setup ss: tns                            -1,737 ps   -5,404 ps
   hold ff: wns                               +0.7 ps    -12.1 ps
   standard cells                             86,271      75,808
   utilization                                 62.7%       60.1%

Global routing now keeps more of M2 (adjustment 0.45) and M3 (0.35) free,
because run 05's detailed routing left most of its violations there. It
ended without overflow at 31.7% of the capacity:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              572040        244048           42.66%             0 /  0 /  0
   M3              895334        431730           48.22%             0 /  0 /  0
   M4              837052        344681           41.18%             0 /  0 /  0
   M5              942241        273351           29.01%             0 /  0 /  0
   M6              818784        217122           26.52%             0 /  0 /  0
   M7              878048         57906            6.59%             0 /  0 /  0

Setup repair on the global routes ended at -29.7 ps, but after hold repair,
legalization and the end of the incremental route the stage closed at
-132.1 ps. The worst path (``rx_port.miss[13]`` to
``tracker.early_page[1]``) runs through cells placed 55 um apart and back
again, with 23 fF on single-fanout nets, which the incremental route made
longer than repair had estimated. Repair must run again on the final routes.

Detailed routing
----------------

The router ran to the end of its own schedule for the first time, and left
no violation. It took 3 hours 48 minutes at 8 threads, with a peak of
33 GB:

.. code-block:: text

   pass   violations   time
   0          37,776   48 min
   1           8,311   74 min
   2           6,828   58 min
   3             321   32 min
   4              16    7 min
   5               2    1 min
   6-8       1, 1, 0   under 1 min
   route: 0 router violations
   Total wire length = 922174 um (M2 127,264, M3 263,393, M4 216,596,
     M5 155,921, M6 126,730, M7 32,267)
   Total number of vias = 1061049

Run 05 had 48,577 violations after its first pass (50 minutes) and 12,162
after its second (79 minutes).

In run 05's report after its second pass, the violations were mostly on M2
(end-of-line keep-out 3,948, spacing 885, shorts 743) and M3 (spacing
1,521), and most dense east of the key table. Binned by their distance from
the M5 power stripes (pitch 5.4 um), 2,055 of 12,162 fell within 0.27 um of a
stripe pair, four times the count of any other bin, so the M2-to-M5 via
stacks under the stripes take part of the blame.
Extraction and the final database
---------------------------------

``flow/final.tcl`` extracted the routed database and timed it at both
corners:

.. code-block:: text

   stage 6_final
   setup ss: wns -212.0 ps, tns -22617.2 ps
   hold ss: wns 11.9 ps, tns 0.0 ps
   setup ff: wns 192.0 ps, tns 0.0 ps
   hold ff: wns -14.0 ps, tns -1181.7 ps
   utilization 60.1% (25002 um2 of 41576 um2 core, cells, taps and macros)
   standard cells 75808, flops 0 unswapped, 13621 scan
   SLVT cells 5390 (7.1%)

The worst path is the one that global routing had already flagged, now with
27.7 fF on a ``NOR2x1`` and 25.3 fF on an ``AO32x1``, at slews near 290 ps.
The GDS, the abstract LEF, the Liberty models at SS and FF, the netlist, the
SPEF and the SDC were written (``build/mtt6/views``). After the GDS, the
sign-off run, the own checks, the views and the pictures were started side by
side by hand, where ``make signoff`` as it stood would have run them one
after another. The Makefile now runs the own checks beside the sign-off run.

ECO trial on the extracted database
-----------------------------------

``flow/eco.tcl`` repairs on the extracted parasitics inside an incremental
global route, legalizes only new and resized cells, and routes again. On run
06's routed database (4 threads, by hand, beside the sign-off run):

.. code-block:: text

   setup repair    850 resized, WNS -212.0 -> +0.3 ps (estimated on changed nets)
   hold repair     366 endpoints, 210 hold buffers
   eco: 1309 cells new, resized or moved

Its detailed route, at 4 threads beside the sign-off run, was still in its
first pass after 38 minutes and was stopped, so the ECO has no routed result
yet. The stage extracts in the same session before it routes, and
extraction drops the router's patches (see below), which would leave the
router all of them to redo; that is not yet checked.

Own checks
----------

``make own-checks MTT_BUILD=build/mtt6`` on the final netlist and database:

.. code-block:: text

   PASS 12 control outputs known for 2000 core cycles after reset
   PASS scan chain 0: 1686 flops, 258 bits shifted through
   ...
   PASS scan chain 8: 132 flops, 1812 bits shifted through
   PASS every scan chain shifts

   PASS core_aspect 288.36x144.18um 2:1
   PASS die_aspect 297.00x148.50um 2:1
   PASS utilization_floorplan 53.8% 54+-1%
   PASS utilization_final 60.1% -
   PASS slvt_share 7.1% <=35%
   FAIL clock_insertion_ss 390.7ps <=350ps
   FAIL clock_skew_ss 121.7ps <=80ps
   PASS clock_insertion_ff 289.5ps <=350ps
   FAIL clock_skew_ff 91.0ps <=80ps
   PASS signal_layers M7 <=M7
   PASS power_layers M8,M9 M8,M9

   CHECK 4 of 33 buses failed
   FAIL request crossbar: ... off-plan 11.6%: 11.6% of the wire outside M2 M3 M4 M5
   FAIL return crossbar: ... off-plan 11.3%: 11.3% of the wire outside M2 M3 M4 M5
   FAIL refill request: ... off-plan 11.2%: 11.2% of the wire outside M2 M3 M4 M5 M6
   FAIL purge probes: ... off-plan 13.6%: 13.6% of the wire outside M2 M3 M4 M5

The re-ordered chains shift. The clock figures now come from the extracted
wires; the tree of this run is the one of run 05, and its SRAM clock pins
arrive first (255.6 ps at SS) while gated registers arrive last (410.3 ps).
Four buses put 11 to 14% of their wire on layers above the plan's, where
the plan allows 10%.

Whole sign-off run
------------------

``signoff run signoff/mtt.toml -D build=build/mtt6 -j 8 --record``, on the
sign-off configuration of commit 0c36feb, beside the own checks and the ECO
trial:

.. code-block:: text

   PASS  lock, size, design, bench (16 of 16), equiv, coverage, grid, power,
         placement, parasitics, corners, gatesim (24 of 24), macros, mutants,
         rtl, exceptions, constrained
   N/A   frozen, rebuilt, antenna (the kit has no antenna rules)
   OPEN  sdc          the locked scan-port budget rows
   FAIL  structure    214 constant outputs, 124 unread inputs not listed
   FAIL  crossings    548 crossings with no entry (the ring handshake)
   FAIL  lvs          gds/wires: 16 wires, vias or pins of the database
                      missing from the GDS
   FAIL  electrical   slew: 905 pins over 0.32 ns at SS, worst a clock-gate
                      enable at 0.608 ns
   FAIL  slack        setup/func/SS -0.212 ns, 629 of 28874 endpoints;
                      output_setup/func/SS -0.035 ns at cmd_ready;
                      hold/func/FF and hold/shift/FF -0.014 ns, 204 endpoints
   FAIL  ir           drop/VDD 4.99%, drop/VSS 5.11% (at most 2), at the rx
                      reorder register file (274.3, 138.0)
   FAIL  drc          gds/wires as lvs; V1.M2.EN.2 25369, M3.S.6 2842,
                      M2.S.6 596, M4.S.2 8, V1.S.3 17
   FAIL  clocks       slew at TT 91.5 ps (at most 60), 30 of 13621 pins
   FAIL  routing      corner spacing on M2 to M7 (1384, 7733, 3677, 516, 11,
                      2), end-of-line keep-out and spacing on M3 to M5 (59)
   N/A   levels, faults, record
   PASS  goals
   SIGNOFF FAIL mtt (not signed off): 18 passed; failed: structure,
   crossings, routing, ir, drc, lvs, slack, clocks, electrical; open: sdc

The run took 42 minutes and wrote 19 figures to ``runs/signoff.csv``.

The structure and crossings failures were the configuration's: every
constant output and unread input is one that the interface defines, and the
ring handshake is the one that the specification's clocking section
describes. They are now listed (commit b52d2b3), and ``signoff run --only
structure`` and ``--only crossings`` on run 06's netlist pass, 7 of 7 and 6
of 6. The address decode of the register ring samples the held address every
cycle and counts as scheme ``other``, which the tool takes on its reason.

The sign-off tool's documentation states that extract_parasitics drops the
router's patches, and ``flow/final.tcl`` wrote the final database, DEF and
netlist after extraction. It writes them before extraction now (commit
b74989b). Run again that way on run 06's routed database (``build/mtt6f``),
the GDS stream-out gave no warning (17 before), and ``signoff run --only
routing,drc,lvs`` found nothing: every item passed but the pending rows,
which it asked to remove. So the router check's 13,300 markers, the deck's
28,832 errors and the 16 lost wires all came from the dropped patches. The 16 missing wires are 3 nm jogs of M2 with no end extension in the routed
DEF, such as ``( 80940 * ) ( 80937 * 0 )``; KLayout's DEF reader joins them
with a warning (17 in the GDS log) and the shapes are lost, with
``joined_paths`` on or off. The via-enclosure errors sit on the M2 tracks
inside the rows, at the cells' pin access points (offsets 0.045 to 0.225 um
in the row), and the tool notes that the kit's stock blocks have none. The
drop is worst at a macro, which takes its supply only from the M5 straps
that cross it.

Open after this run
-------------------

Every miss above stands in ``signoff/pending`` with its figure and cause.
The flow has changed in three ways that run 06 has not routed: the clock
tree, repair in two rounds after global routing, and the ECO stage. Run 07
(below) checked the first two at global routing only.

Run 07 probe: the new tree at global routing
--------------------------------------------

The tree of commit 517859a and the global-route script of commit 6b590ef,
run by hand at 4 threads on run 06's placed database (``build/mtt7``,
``build/mtt7b``):

.. code-block:: text

   make check-targets (placement estimates)   run 05 tree   run 07 tree
   clock_insertion_ss                          372.9 ps      342.4 ps
   clock_skew_ss                                99.2 ps       64.8 ps
   clock_insertion_ff                          276.6 ps      259.2 ps
   clock_skew_ff                                75.6 ps       58.3 ps

   stage 4_cts: clock buffers 1,791 -> 547, hold buffers 2,283 -> 577
   stage 5_global_route, one repair round:  setup ss wns -109.0 ps, tns -2238.4 ps
   stage 5_global_route, two repair rounds: setup ss wns -18.4 ps, tns -51.0 ps
                                            hold ff wns +5.1 ps
                                            standard cells 74,887
   global route: overflow 0, 31.0% of the capacity

The estimates put every clock net on M5, so the extracted figures of run 06
(390.7 ps against 372.9 ps estimated for the same tree at global routing in
run 05) suggest that the SS insertion of 342.4 ps will not hold once routed.
