Run 11: delay cells for hold only, M1 spacing in the tree's rules, ECO hold margin
===================================================================================

Run 11 is a whole ``make -j 4 signoff THREADS=12 MTT_ROUTE_ITERATIONS=20``
from an empty build folder in a fresh clone of commit 58687a1, every OpenROAD
and Yosys session under ``/usr/bin/time -v``. It was started at 18:01 on a
machine with a 2.0 GHz Xeon (15 cores, 48 GB), on which every stage ran
longer than on run 10's machine. It reached the ECO stage's routing, which
stopped on DRT-1231 after its fifth pass and started again; the sign-off run
was not reached before the end of the working period, so this run gives no
sign-off verdict. Run 10 stays the latest whole run.

What 58687a1 changed against run 10 (commit e784ebc):

* The HB delay cells are barred from every repair except hold repair
  (``repair_hold`` in ``flow/setup.tcl``). In run 10 global-route repair had
  taken an HB1xp67 as a slew buffer on a 65 um net, the one cause of its slew
  and capacitance misses.
* The tree's rules give M1 the layer's own spacing from the tree stage on
  (``clock_rules_m1_spacing``), instead of only in the ECO stage.
* The ECO stage's hold repair keeps 2 ps of margin (run 10 read +0.1 ps there
  and -0.07 ps at sign-off).

Stages
------

Figures from the stage logs (``scripts/stage_times.py`` and each stage's
``report_stage`` lines); run 10's second start beside them.

.. list-table::
   :header-rows: 1

   * - stage
     - wall
     - CPU
     - peak memory
     - figures
     - run 10
   * - synthesis to the tree stage
     - 27 min 23 s
     - 56 min 39 s
     - 2.9 GB
     - placed -50.1 ps (TNS -2,469.7 ps); after the tree -21.9 ps (TNS
       -1,164.0 ps), hold at FF +3.9 ps
     - 16 min 43 s; -50.1 ps placed, -32.8 ps after the tree, hold +3.8 ps
   * - global routing and repair
     - 57 min 24 s
     - 1 h 16 min
     - 3.4 GB
     - round 1: 634 slew violations, 821 buffers in 418 nets, 1,973 setup
       endpoints, 342 hold buffers, -85.3 ps after its whole route; round 2:
       +4.3 ps, TNS 0, hold at FF +4.0 ps; 76,193 cells, 59.8%, SLVT 9.6%
     - 36 min 42 s; -9.9 ps after round 1, +8.3 ps after round 2
   * - detailed routing, 14 threads
     - 2 h 4 min 26 s
     - 25 h 30 min
     - 33.9 GB
     - passes 34,878 / 7,969 / 7,158 / 308 / 13 / 5 / 5 / 0
     - 46 min 15 s, 9 h 20 min CPU; 34,236 / 7,931 / 6,740 / 259 / 11 / 1
       / 1 / 0
   * - extraction
     - 1 min 28 s
     -
     - 1.3 GB
     - extracted (ECO stage's input): setup -29.3 ps (TNS -302.3 ps), hold at
       FF -10.7 ps (TNS -243.5 ps)
     - -36.4 ps, hold -19.1 ps
   * - ECO stage, 14 threads
     - not finished
     -
     - 37.8 GB so far
     - see below
     -

Placed setup has run 10's worst slack (-50.1 ps) but not its TNS (-2,469.7
against -2,384 ps), since placement repair no longer takes the delay cells.
The tree stage's setup differs (-21.9 against -32.8 ps), and global routing's
first round ended 75 ps worse than run 10's before its second round closed
setup. The cause of that first-round figure was not read. Detailed routing
took 2.7 times run 10's CPU time for nearly the same passes, so the machine,
not the design, set most of the longer wall times. On this machine the whole
chain would take about 5 h 10 min without an ECO restart (the ECO stage and
sign-off run estimated from run 10's share of the time), over the 5 h that the
flow aims at.

The global route stage's cell report lists HB4xp67 only (1,626, all from hold
repair); no HB1xp67 or other delay cell is left as a slew buffer.

ECO stage
---------

.. code-block:: text

   stage 5_2_eco.in
   setup ss: wns -29.3 ps, tns -302.3 ps
   hold ff: wns -10.7 ps, tns -243.5 ps
   eco: 153 cells swapped to SLVT
   eco: ss max wns 0.5 ps after the swap
   eco: ff min wns -10.7 ps after the swap
   eco: 66 cells swapped to a slower threshold for hold
   eco: ff min wns -5.4 ps after the hold swap
   [INFO RSZ-0034] Found 18 slew violations.
   [INFO RSZ-0038] Inserted 20 buffers in 18 nets.
   [INFO RSZ-0046] Found 60 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 59 hold buffers.
   eco: ss max wns 0.5 ps after repair
   eco: ff min wns 2.0 ps after repair
   eco: 80 cells new, resized or moved
   eco: 155 nets to route

The router's passes went 741 / 59 / 43 / 36 / 36 (the first two about 24 min
each, since they walk the whole die, the next about a minute each). In its
sixth pass, the first of its "stubborn tiles" passes, it stopped with

.. code-block:: text

   [ERROR DRT-1231] Pin rx_port.context_fields\[246\]$_DFF_P_/SI does not have access point

on a net that the ECO had not touched, and the stage removed that net's wires
and started the route again from the first pass, as it does for DRT-1231.
The 36 markers left before the stop were 10 M2 spacing, 8 shorts (5 on M2),
6 M4 end-of-line keep-outs, and 6 "rect only" and 2 minimum-width markers on
M6. The stop came at the first pass that rips up nets beyond the routed ones,
which fits a router that works out pin access only for the instances of the
nets that it routes; that was not checked in the router's source.

Ring clock leaves (probe on the routed database)
------------------------------------------------

Run 10 missed the clock slew limit of 60 ps at TT at eight ring clock pins,
worst ``ring.ring_out_data[30]`` (62.9 ps). A probe read run 11's routed
database with the flow's extraction (``5_route.spef``) at SS. The tree
builder gave the ring clock's 83 leaf registers eight leaf buffers
(``BUFx16f``), of 6 to 18 registers each, spread up to 90 um; their worst
clock pins read 22.4 to 44.1 ps at SS, and the leaf of
``ring.ring_out_data[30]`` read 41.9 ps, on 53.6 um of wire of which 36.8 um
is on M3 and 7.4 um on M2. Commit 1852101 splits ring clock leaves in the
tree stage to at most 8 registers within 20 um, each group under a copy of
its leaf buffer: on run 11's tree database, 8 leaves split and 20 copies
added. It has not been routed yet.

Not run or not checked
----------------------

* The ECO stage did not finish, so there is no final database, no views, no
  sign-off run and no own check of run 11. Whether the delay-cell bar, the M1
  spacing and the 2 ps hold margin clear run 10's misses is not known.
* The ring leaf split (1852101) was checked only on the tree database: its
  slew after routing and its effect on ring clock skew and hold are not
  known.
* The cause of global routing's first-round setup (-85.3 ps) was not read.
