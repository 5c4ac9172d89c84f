Run 04: key table moved, first tree on the new floorplan
========================================================

The clock tree of the previous floorplan (made on the RTL of run 03, before
this record) was followed by a global route that did not converge: after two
iterations it reported 903 overflows, 495 on M6 and 337 on M4, over the key
table at x 80 to 140 um and y 40 to 100 um. The key table is 84 um tall and
stood in the middle of the south row. Macros block M1 to M4, so the traffic
between the west half (tracker, invalidation engine, configuration) and the
east half (ports, crossbar, banks) had only M6 to cross it on, and the pin
channel between its two macros carried 534 nets out of its top.

Fix
---

The key table moved to the west end of the south row (commit 7e0087c), with
a 10 um column west of it for the clock root and a 14 um pin channel. The
leaf table stands in the north row just east of it, so no macro closes the
band above the key table, and the AXI pins come down through the 32 um gap
between the leaf table and the slot cache. The command pins moved up the west
edge, above the key table.

A global route of the placed design (five congestion iterations, no tree, the
committed RTL of that time) then ended with one overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              793827        265421           33.44%             1 /  0 /  1
   M6              697474        161047           23.09%             0 /  0 /  0
   Total          4925894       1397688           28.37%             1 /  0 /  1
   [INFO GRT-0303] Global routing runtime = 00:00:49

Placement and tree
------------------

``make cts`` on the same floorplan and the RTL of the working tree at 22:45
(the retimed tracker, ports and invalidation engine that the next RTL commit
holds in a later form):

.. code-block:: text

   stage 3_place
   setup ss: wns -82.2 ps, tns -1236.6 ps
   hold ff: wns -12.3 ps, tns -549.5 ps
   utilization 57.3% (23654 um2 of 41265 um2 core, cells, taps and macros)
   standard cells 70139, flops 0 unswapped, 13356 scan

   stage 4_cts
   setup ss: wns -377.7 ps, tns -76597.3 ps
   hold ff: wns -26.3 ps, tns -324.2 ps
   standard cells 84029, flops 0 unswapped, 13356 scan

The tree, measured by ``scripts/check_targets.tcl`` on estimated parasitics,
had 466 ps of insertion delay and 204 ps of skew at SS. Tracing every
register's clock arrival showed three causes. Two repeaters that
``repair_clock_nets`` put on the 220 um wire from the pin to the tree's root
were BUFx6f cells of 28 and 51 ps. The 191 clock gates from synthesis drove
registers spread over up to the whole die, so each gate had a subtree of
two to three levels, and the tree builder padded the free branches with
delay buffers to match. The tree was 11 to 14 buffers deep.

Hold repair then added 12,241 delay cells (HB4xp67), mostly on scan paths
between flops of different leaves, and the setup slack after the tree fell
to -377.7 ps. The worst paths were the flow's own constraint on
``scan_en`` into ``ring_clk`` flops (the crossing bound of one core period
applied to a test pin, which the sign-off modes hold constant), and the
input ports and tracker registers into clock-gate enables, whose gates were
clocked about 170 ps before their registers. Setup repair after the tree
was stopped after 16 minutes in its first pass and now follows global
routing.

Tree experiments
----------------

Each experiment built only the tree on a copy of the placed database and
measured the clock arrival at every ``core_clk`` register (SS, estimated
parasitics, no derate).

.. list-table::
   :header-rows: 1

   * - tree
     - min (ps)
     - median (ps)
     - max (ps)
     - clock buffers
   * - as run 04 (LVT buffers)
     - 377
     - 404
     - 460
     - 1,580
   * - SLVT buffers, root repeaters BUFx24
     - 341
     - 370
     - 434
     - 1,551
   * - as above, clusters of 30 within 60 um
     - 343
     - 370
     - 429
     - 1,396
   * - as above, each gate split by location on a 30 um grid
     - 302
     - 340
     - 373
     - 1,675

The last is the tree of the next run (``flow/clock_gates.tcl``): every group
of at least eight registers of one gate on a 30 um grid gets its own copy of
the gate at its centre, on the same enable, sized by its load.
