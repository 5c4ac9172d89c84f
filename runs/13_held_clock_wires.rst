Run 13: clock wires held at their drawn widths in the routes after detailed routing
====================================================================================

Run 13 is ``make -j 4 signoff THREADS=12 MTT_ROUTE_ITERATIONS=20`` in a fresh
clone, every OpenROAD session under ``/usr/bin/time -v``, on the 2.0 GHz Xeon
machine of runs 11 and 12 (15 cores, 48 GB). Its build folder started as a
copy of run 12's stages up to the extraction (synthesis, floorplan,
placement, tree, global and detailed routing, extraction, all of commit
c857b35), with their content stamps. Commit f386a92 put ``flow/setup.tcl``
and ``flow/cts.tcl`` back to the content that built those stages (commit
88ac381, which changed both, was never run), so ``make`` found them up to
date and started at the ECO stage. A build of the same commit from an empty
folder runs those stages from the same inputs.

What changed against run 12
---------------------------

Run 12's second sign-off failed one net's parasitics
(``clknet_5_11_0_core_clk_regs``, no or partial parasitics at SS, TT and FF).
Reading run 12's ECO and repair databases showed the cause, and a second one
behind run 12's first sign-off's 13 M5 and M6 spacings:

* The detailed router reads a net's existing wires at the layer's default
  width. Its reader passes over the rule record that each path of a wire
  carries, so the trunk rule's clock wires (120 nm on M5, 160 nm on M6 and
  M7) read as 24 and 32 nm wires in every route that starts from a routed
  database. Run 12's ECO route then laid signal wires beside them at the
  narrow wires' spacing: for example ``axi_rid[4]`` on M5 at x = 111.420 um,
  24 nm from the 120 nm wire of ``clknet_5_11_0_core_clk_regs`` at
  x = 111.516 um, where the kit asks 72 nm beside a wide wire.
* Run 12's route repair stage took every net's rule off for its route
  (commit b60cfab). The router rewrote all 86 clock nets under rules, and
  wrote them back without their rule records: in the repair stage's
  database none of the 86 nets' wires has a rule record left, so they were
  drawn at the default width with the wide wires' end extensions. Sign-off
  passed routing on that database because the wide wires had become narrow,
  not because the spacings were mended, and one of the rewritten nets lost
  part of its parasitics. The wire geometry of
  ``clknet_5_11_0_core_clk_regs`` is otherwise the same in both databases.

The routes after the detailed route stage (the ECO stage's and the route
repair stage's) now hold every clock net under a rule at its drawn widths
(``hold_clock_wires`` in ``flow/route_procs.tcl``); the repair stage keeps
the rules on. Three forms were tried on run 13's ECO stage before one
worked:

.. list-table::
   :header-rows: 1

   * - commit
     - what
     - result
   * - b74e1af
     - clock nets made special nets with their own shapes; slew repaired
       after the setup sizing (commit 9ed19ef)
     - ``repair_design`` after the sizing stopped on RSZ-0074 (net
       ``_055867_``, whose global route reached 2 of its 6 pins) 5 minutes
       into the stage; commit e2519e4 repairs slew before the sizing again,
       with 10% margin
   * - e2519e4
     - as above
     - the route ran (passes 2,306 / 144 / 61 / 9 / 9 / 3 ... 3, 7 markers
       after 20 passes; 41 min 49 s, 6 h 46 min CPU, 38.7 GB), but the
       router took the wires off the special nets: all 86 held clock nets
       came out without wires; the repair stage then stopped on a segment
       fault in the router's pin access
   * - 852a04e
     - as above, with each held net's wire kept as records and written back
       after the route
     - the route ran as before (the same pass counts), then stopped on a
       segment fault while the router wrote its access points
       (``dbITerm::setAccessPoint`` in ``updateDbAccessPoints``), after
       42 min 25 s
   * - d3ab0e9
     - clock nets stay regular; their wires are kept as records and taken
       off for the route, and one special net without pins carries their
       shapes at the rules' widths
     - see below

Both forms were tried on a small routed block (the ORFS gcd design on
ASAP7, 12 nets held and 3 routed again, 4 passes): with the clock nets made
special the router stopped on the same segment fault; with one special net
without pins the route ended with 0 markers and every held wire decoded to
the same records after it was written back. A wire written back from a
changed record is seen to differ, so the check can fail.

ECO stage
---------

The ECO stage's repair before its route is the same in the three starts that
reached the route (commits e2519e4, 852a04e and d3ab0e9), all from run 12's
extracted database:

.. code-block:: text

   setup ss: wns -79.4 ps, tns -353.1 ps
   hold ff: wns -5.4 ps, tns -64.7 ps
   eco: 109 cells swapped to SLVT
   eco: ss max wns -0.8 ps after the swap
   eco: 33 cells swapped to a slower threshold for hold
   eco: ff min wns -1.6 ps after the hold swap
   eco: ss max wns 3.8 ps after the setup repair
   eco: ff min wns -8.0 ps after the setup repair
   eco: ss max wns 3.8 ps after repair
   eco: ff min wns 5.0 ps after repair
   eco: 191 cells new, resized or moved
   eco: 389 nets to route

Against run 12 (53 cells, 111 nets) the 10% slew margin and the 5 ps hold
margin (commit b74e1af) add 138 cells.

Stages
------

Figures from the stage logs (``scripts/stage_times.py``). Every stage up to
the extraction is run 12's (see its record); the stages below ran at commit
d3ab0e9.

.. list-table::
   :header-rows: 1

   * - stage
     - wall
     - CPU
     - peak memory
     - figures
   * - ECO stage, 14 threads
     - 42 min 9 s
     - 6 h 58 min
     - 37.2 GB
     - route of 389 nets, passes 2,306 / 144 / 61 / 9 / 9 / 3 ... 3 / 8 /
       8 / 7, 7 markers after 20 passes (shorts and M2 end-of-line between
       signal nets; none names the held-shape net); 86 clock nets written
       back with their wires
   * - route repair, 14 threads
     - 24 min 56 s
     - 4 h 39 min
     - 34.0 GB
     - 6 signal nets routed again over drawn guides; passes 154 / 13 /
       **0**; 86 clock nets written back with their wires
   * - final stage
     - 4 min 47 s
     - 7 min 25 s
     - 3.3 GB
     -
   * - views (four sessions side by side, then the list)
     - about 3 min
     - 14 min 48 s
     - 2.3 GB
     -
   * - sign-off run, ``-j 12``
     - 31 min
     -
     -
     - see below

Sign-off
--------

``signoff run`` (signoff 1.6d) on the final database:

.. code-block:: text

   SIGNOFF FAIL mtt (not signed off): 23 passed; failed: routing,
   parasitics, slack; open: electrical

* Parasitics: every net has full parasitics at SS, TT and FF. The item
  fails only because the pending row for it had nothing left under it; the
  row is removed.
* Slack: setup at SS -0.40 ps at one endpoint
  (``tracker.early_page[4]`` to ``tracker.writes[12]``); hold at FF
  -0.74 ps at one endpoint in both modes (``scan_in[8]`` to
  ``ring.ring_out_data[20]``, the endpoint that run 12's first sign-off
  missed by 0.78 ps). 33 of 36 slack items pass.
* Routing: 13 markers in one spot near (92.8, 61.8) um on M4 and V3, all
  between ``net5411`` and four signal nets. ``net5411`` is one of the six
  nets that the route repair stage routed again, and the router's own check
  ended at 0 markers. Not read further.
* Electrical (open, pending): slew at SS on one pin, ``_065586_/A2`` at
  0.356 ns against 0.32.
* Passing: DRC, LVS, IR (1.67%, 11.7 mV), power (108.1 mW), the gate-level
  bench (24 items), equivalence, mutants, clocks (insertion 286.6 ps at SS,
  skew 61.8 ps, clock slew 43.1 ps), and the rest.

The project's own checks all pass on the final database: insertion delay
317.5 / 234.3 ps and skew 69.9 / 53.3 ps at SS / FF, SLVT 9.9%, final
utilization 59.8%, signal wires up to M7, the bus plan's 33 rows, every scan
chain shifts, the reset simulation, and the hand-off views against the
database and the constraints.

Against run 12's second sign-off, the wide clock wires are back at their
rule widths, the parasitics item and the 13 M5 and M6 spacings of run 12's
first sign-off are gone, and hold improved from -2.47 ps at three endpoints
to -0.74 ps at one; setup lost 4.9 ps at its worst endpoint (+4.5 to
-0.40 ps), slew went from four pins to one, and a new routing spot appeared
after the repair stage.

Open after run 13
-----------------

All four misses are small and local, and each needs a change to the ECO or
repair stage (a rerun of about 1 h 15 min from the ECO stage, plus the final
stage and sign-off). None of them was read further in this run:

* the routing spot at ``net5411``: why the router's check passed what the
  sign-off's check fails;
* the hold miss at ``scan_in[8]``, a path from an input port;
* the setup endpoint ``tracker.writes[12]``;
* the slew at ``_065586_/A2``.
