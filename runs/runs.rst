Runs
====

One row per run that decided something. Timing is at SS with OCV and
uncertainty, ideal clocks before the tree. Area is standard-cell area plus
taps and macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 01
     - 3302faf
     - synthesis, per unit
     - 
     - 
     - 
     - 
     - 
     - 
     - ``01_unit_count.rst``
   * - 02
     - 26e5229
     - placement
     - -556.6
     - -1,087,602
     - -11.4 (FF)
     - not routed
     - not routed
     - 23,027
     - ``02_first_placement.rst``
   * - 03
     - 267c3dc
     - placement
     - -274.9
     - -62,726
     - -12.0 (FF)
     - not routed
     - not routed
     - 23,539
     - ``03_retiming.rst``
   * - 04
     - 7e0087c, RTL of the working tree at 22:45
     - clock tree
     - -82.2 placed, -377.7 after the tree
     - -1,237 placed, -76,597 after the tree
     - -26.3 (FF, margin 20)
     - 1 (global-route probe of the placement)
     - not routed
     - 25,420
     - ``04_key_table_and_tree.rst``
   * - 05
     - ce37718 (RTL), 8614e7d (flow)
     - detailed routing, first pass
     - -49.0 placed, -48.1 after global routing and repair
     - -441 placed, -1,737 after global routing and repair
     - +0.7 (FF, after global routing)
     - 0
     - 48,577 router violations after the first pass
     - 26,065
     - ``05_first_full_pass.rst``
   * - 06
     - ce37718 (RTL), 0c36feb (flow)
     - routed, extracted, GDS, whole sign-off run
     - -132.1 after global routing and repair, -212.0 extracted
     - -5,404 after global routing and repair, -22,617 extracted
     - -14.0 (FF, extracted)
     - 0
     - 0 router violations after nine passes; sign-off routing, DRC and LVS clean with the final views written before extraction
     - 25,002
     - ``06_scan_order_and_route.rst``
   * - 07 (probe)
     - 517859a, 6b590ef (flow), on run 06's placement
     - global routing
     - -18.4 after two repair rounds
     - -51
     - +5.1 (FF)
     - 0
     - not routed
     - 24,609
     - ``06_scan_order_and_route.rst``
   * - 08
     - 882f4a8
     - detailed routing, stopped in the second pass
     - -254.6 placed, -33.1 after global routing and repair
     - -88,083 placed, -2,700 after global routing and repair
     - +5.0 (FF, after global routing)
     - 0
     - 39,458 router violations after the first pass
     - 24,890
     - ``08_gates_grid_tree.rst``
   * - 09
     - b9d7bff (RTL 7858d4d); 8f35927 and b8e14dc picked for the ECO stage
     - routed in eight passes and extracted; ECO stopped in its routing; final
       stage and part of the sign-off run on the routed database without it
     - -67.0 placed, -27.3 after the tree, -4.7 after global routing and
       repair, -84.9 extracted
     - -2,506 placed, -904 after the tree, -12.6 after global routing and
       repair, -6,883 extracted
     - +2.7 (FF, after global routing), -11.8 (FF, extracted)
     - 0
     - 168 router violations after eight passes (38,943 after the first)
     - 24,630
     - ``09_routed_present_rtl.rst``
   * - 10
     - 3faad7f (RTL 3462f25), ECO stage 49b90f2, final and sign-off e784ebc
     - whole ``make signoff``: routed, ECO, final, views and sign-off run
       (SIGNOFF FAIL)
     - -50.1 placed, -32.8 after the tree, +8.3 after global routing and
       repair, -36.4 extracted, +0.5 at sign-off
     - -2,384 placed, -908 after the tree, 0 after global routing, -237
       extracted, 0 at sign-off
     - +4.3 (FF, after global routing), -19.1 (FF, extracted), -0.07 (FF,
       sign-off, one endpoint)
     - 0
     - 0 after eight router passes; 12 after the ECO's route; 0 markers of
       judged DRC rules
     - 24,528
     - ``10_extraction_margins.rst``
   * - 11
     - 58687a1
     - ECO stage's route (stopped on DRT-1231 after five passes and started
       again); no final database, no sign-off run
     - -50.1 placed, -21.9 after the tree, +4.3 after global routing and
       repair, -29.3 extracted, +0.5 after the ECO's swaps and repair
     - -2,470 placed, -1,164 after the tree, 0 after global routing, -302
       extracted
     - +4.0 (FF, after global routing), -10.7 (FF, extracted), +2.0 (FF,
       after the ECO's repair, before its route)
     - 0
     - 0 after eight router passes (34,878 after the first); 36 in the
       ECO's route when it stopped
     - 24,843
     - ``11_delay_cells_and_ring_leaves.rst``
   * - 12
     - c857b35; ECO stage d571623; route repair, final and sign-off b60cfab
     - whole ``make signoff`` across two working periods, with the route
       repair stage added before the final stage (SIGNOFF FAIL)
     - -21.9 after the tree, -7.5 after global routing and repair, -79.4
       extracted, +3.8 after the ECO's swaps and sizing, +4.5 final; setup
       passes at sign-off
     - -1,164 after the tree, -11.7 after global routing, -353 extracted, 0
       at sign-off
     - +3.0 (FF, after global routing), -5.4 (FF, extracted), +2.0 (FF,
       after the ECO's repair), -2.47 (FF, sign-off, 3 endpoints)
     - 0
     - 0 after eight router passes; 19 after the ECO's route; 0 after the
       route repair stage; sign-off routing, DRC and LVS pass
     - 24,855
     - ``12_ring_leaves_and_eco_route.rst``
   * - 13
     - run 12's stages to the extraction (c857b35); ECO, route repair, final
       and sign-off d3ab0e9
     - ECO stage onward with the clock nets' wide wires held at their drawn
       widths in the routes after detailed routing (SIGNOFF FAIL)
     - +3.8 after the ECO's repair, -0.40 at sign-off (1 endpoint)
     - -0.40 at sign-off
     - +5.0 (FF, after the ECO's repair), -0.74 (FF, sign-off, 1 endpoint)
     - 0
     - 7 after the ECO's route; 0 after the route repair stage; sign-off
       routing fails 13 markers in one spot; DRC and LVS pass
     - 24,868
     - ``13_held_clock_wires.rst``
   * - 14
     - run 12's stages to the extraction (c857b35), run 13's ECO stage
       (d3ab0e9); route repair, touch-up, final and sign-off 0d4c960;
       sign-off again at 4cfd065 with the pending rows removed
     - route repair in checked rounds, threshold-voltage touch-up on the
       repaired database's extraction
     - -0.40 before the touch-up, +3.50 after it and at sign-off
     - 0
     - +1.05 before the touch-up (FF, flow's reference), +3.83 after it;
       +2.03 at sign-off
     - 0
     - 4 after the repair's first round, none in place after its second;
       sign-off routing, DRC and LVS pass
     - 24,868
     - ``14_repair_rounds_and_touchup.rst``
   * - 15
     - 50080d9 (first start), 8b5c41c
     - first start to the tree stage, stopped in global routing; second
       start from an empty folder to global routing, ended early in
       detailed routing
     - -75.6 at global routing (-84.4 after the tree; first start -33.2
       after the tree)
     - -1,409.7 at global routing
     - +3.7 (FF) at global routing
     - 0 in the first route, 62 gcells after round 2
     - not routed
     -
     - ``15_mended_rtl.rst``
   * - 16
     - 673c60a; route repair onward and sign-off 4defaff (flow of b8f6a9e)
     - from an empty folder through the whole ``make signoff`` (SIGNOFF OPEN:
       ``rtl``)
     - -37.3 after the tree, -71.3 after global routing and repair, -163.6
       extracted, +2.5 after the ECO's swaps and sizing (before its route),
       +2.7 after the touch-up and at sign-off
     - -189.5 at global routing, -1,400.5 extracted, 0 at sign-off
     - -0.8 (FF, after global routing), -8.7 (FF, extracted), +5.0 (FF,
       after the ECO's repair), +4.8 (FF, sign-off)
     - 0 in the first route, 120 gcells after round 2
     - 0 after eight router passes; 9 after the ECO's route; 0 after the
       route repair stage; sign-off routing, DRC and LVS pass
     - 24,924 final
     - ``16_tracker_timing.rst``
   * - 17
     - 3ad221c
     - from an empty folder to global routing
     - -104.8 placed, -57.4 after the tree, -20.5 after global routing and
       repair
     - -10,140 placed, -198.8 after the tree, -20.5 after global routing
     - +3.9 (FF, after the tree), -1.6 (FF, after global routing)
     - 0 in the first route, 88 gcells after round 2
     - not routed
     - 24,867 at global routing
     - ``17_kept_originals.rst``
   * - 18
     - 3ad221c; ECO route of 51738e8, sign-off at f214f8d
     - from an empty folder through the whole ``make signoff`` (SIGNOFF PASS)
     - -57.4 after the tree, -20.5 after global routing and repair, -78.0
       extracted, +2.5 after the ECO's repair (before its route), +3.4 after
       the touch-up and at sign-off
     - -20.5 at global routing, -461.8 extracted, 0 at sign-off
     - -1.6 (FF, after global routing), -9.8 (FF, extracted), +5.0 (FF,
       after the ECO's repair), +4.2 (FF, sign-off)
     - 0 in the first route, 88 gcells after round 2
     - 0 after six router passes; 11 after the ECO's route; none standing
       after the route repair stage; sign-off routing, DRC and LVS pass
     - 24,887 final
     - ``18_signed_off_mended_rtl.rst``
