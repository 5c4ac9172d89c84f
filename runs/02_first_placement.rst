Run 02: first placement at full size
====================================

The first full run of the flow on the complete RTL (commit 26e5229, 16 tracker
entries) went through synthesis, floorplan, scan swap, global placement, scan
stitching, legal placement and one round of setup repair at SS. Clocks are
ideal at this stage.

.. code-block:: text

   make place
   stage 3_place
   setup ss: wns -556.6 ps, tns -1087601.6 ps
   hold ss: wns 18.6 ps, tns 0.0 ps
   setup ff: wns -130.2 ps, tns -482.7 ps
   hold ff: wns -11.4 ps, tns -562.0 ps
   utilization 57.5% (23027 um2 of 40033 um2 core, cells, taps and macros)
   standard cells 67026, flops 0 unswapped, 12236 scan
   SLVT cells 3456 (5.2%)

Before repair, the worst endpoints were all in the logic, not in the wires.
After ``repair_design`` the reorder buffer's ``read_valid`` missed by
1,212 ps through a chain of about 30 cells (a page compare, an AND4/OR4
reduction and a head select in one cycle), the tracker's completion register
by 1,156 ps, the tracker's entry state by 1,080 ps (per-entry page compares
into an allocation priority encoder into the state), and every register behind
the synchronous core reset by up to 1,000 ps, because one synchronizer output
fed about 12,000 flip-flops. On the synthesized netlist alone the same RTL
showed -339 ps, so a path about 100 ps short at synthesis ends about 1 ns
short after placement.

Fixes that followed, in the RTL: ``req_ready`` built from registers only, the
ROB head read through a one-hot pointer with the slot to write chosen a cycle
ahead, the range and bounds checks a stage earlier, a registered copy of the
reset in each unit, the event address and queue room computed a cycle ahead
in 16-bit halves, and the tracker's allocation split over registered stages.
Run 03 measures them.

The placement picture of this run was not kept; run 03's is in
``runs/place.png``.
