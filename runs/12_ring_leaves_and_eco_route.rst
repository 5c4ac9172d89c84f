Run 12: ring clock leaves split; the ECO route read on run 11's database
==========================================================================

Run 12 is ``make -j 4 signoff THREADS=12 MTT_ROUTE_ITERATIONS=20`` from an
empty build folder in a fresh clone of commit c857b35, every OpenROAD and
Yosys session under ``/usr/bin/time -v``, started at 00:09 on the 2.0 GHz
Xeon machine of run 11 (15 cores, 48 GB). Before its ECO stage started, the
clone was brought to commit 661e2a5, which changes ``flow/eco.tcl`` only; no
earlier stage's inputs changed, so the content stamps kept every finished
stage. Against run 11 (commit 58687a1) it adds the ring clock's leaf split
(commit 1852101) and the ECO stage's per-pass marker reports (661e2a5).

The ECO stage was resumed in the next working period (below), and the run
was carried through two sign-off runs. What follows up to "ECO stage, resumed"
is as written when the first working period ended. Run 12 did not reach the
sign-off run in the first working period:
its ECO stage's route started at 05:17, ended its first pass with 845
violations at 05:40 (in 21 min 50 s) and was in its second when the working
period ended, which stops every run. The build folder holds
the routed and extracted database, so the run can resume at the ECO stage if
the machine keeps it. It gives no sign-off verdict; run 10 stays the latest
whole run.

Detailed routing was started twice. At 02:43, 38 minutes in, after its first
pass (34,055 violations in 32 min, 6 h 47 min of CPU), the kernel's out-of-memory killer ended
it: a whole-die ``drt::check_drc`` probe had been started beside it and rose
to 15.7 GB next to the router's 34.4 GB. The router was restarted at 02:48
with the same command; the content stamps left every earlier stage as it was.
The router's 34 GB leave about 13 GB of the machine's 48 GB to anything that
runs beside it.

Stages
------

Figures from the stage logs (``scripts/stage_times.py``) and each stage's
``report_stage`` lines. Synthesis to the tree stage and global routing ran
beside the ECO route trials below, so their wall times are longer than
run 11's.

.. list-table::
   :header-rows: 1

   * - stage
     - wall
     - CPU
     - peak memory
     - figures
     - run 11
   * - synthesis to the tree stage
     - 39 min 28 s
     - 1 h 8 min
     - 3.0 GB
     - after the tree -21.9 ps (TNS -1,164.1 ps), hold at FF +3.9 ps; the
       ring clock: 8 leaves split, 20 copies added; 896 gate copies
     - 27 min 23 s; -21.9 ps, hold +3.9 ps
   * - global routing and repair
     - 1 h 16 min
     - 1 h 28 min
     - 3.4 GB
     - round 1: -35.6 ps after its whole route; round 2: -7.5 ps (TNS
       -11.7 ps), hold at FF +3.0 ps; 76,205 cells, 59.8%, SLVT 9.7%; the
       only delay cell is HB4xp67 (1,602, hold repair)
     - 57 min 24 s; -85.3 ps after round 1, +4.3 ps after round 2
   * - detailed routing, 14 threads (second start)
     - 2 h 21 min 43 s
     - 28 h 35 min
     - 33.7 GB
     - passes 34,055 / 7,791 / 6,839 / 278 / 21 / 15 / 15 / **0**
     - 2 h 4 min 26 s, 25 h 30 min CPU; 34,878 / 7,969 / 7,158 / 308 / 13 /
       5 / 5 / 0
   * - extraction
     - 1 min 37 s
     - 1 min 37 s
     - 1.3 GB
     - extracted (ECO stage's input): setup -79.4 ps (TNS -353.1 ps), hold
       at FF -5.4 ps (TNS -64.7 ps)
     - setup -29.3 ps, hold -10.7 ps
   * - ECO stage, 14 threads
     - not finished
     -
     -
     - see below
     - not finished

Setup after global routing is -7.5 ps at two endpoints (TNS -11.7 ps), where
run 11 closed at +4.3 ps. Extracted, the worst setup path is
``tracker.page[204]`` to ``tracker.hit_whole[5]`` at -79.4 ps (then
``axi.beat_id[0]`` to ``tracker.fill_valid`` at -56.9 ps); these paths were
not read further.

ECO stage (run 12)
------------------

.. code-block:: text

   stage 5_2_eco.in
   setup ss: wns -79.4 ps, tns -353.1 ps
   hold ff: wns -5.4 ps, tns -64.7 ps
   eco: 109 cells swapped to SLVT
   eco: ss max wns -0.8 ps after the swap
   eco: 33 cells swapped to a slower threshold for hold
   eco: ff min wns -1.6 ps after the hold swap
   [INFO RSZ-0034] Found 13 slew violations.
   [INFO RSZ-0038] Inserted 9 buffers in 13 nets.
   [INFO RSZ-0046] Found 40 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 40 hold buffers.
   eco: ss max wns -0.8 ps after repair
   eco: ff min wns 2.0 ps after repair
   eco: 53 cells new, resized or moved
   eco: 111 nets to route

The SLVT swaps end at -0.8 ps. By the stage's rule that means no failing path
had a cell left to swap (the room of 30% SLVT was far from reached), and the
ECO stage has no other setup repair, so this run would miss setup at SS by
about 0.8 ps before its route. Its route of
111 nets ended its first pass with 845 violations (no Rect Only or Min Width
marker on M6, unlike run 11's) and was in its second pass when the working
period ended.

The ECO route on run 11's database
----------------------------------

Run 11's ECO stage was repeated on its routed database and parasitics
(``5_route.odb``, ``5_route.spef``) up to the route, with commit c857b35's
``flow/eco.tcl``. It gave run 11's figures again (153 SLVT swaps, +0.5 ps;
66 hold swaps, -5.4 ps; 20 slew buffers in 18 nets and 59 hold buffers,
+2.0 ps at FF; 80 cells new or resized, 155 nets to route) and wrote
``5_2_eco.preroute.odb`` in 8 minutes.

The 80 new or resized cells were compared with the routed database: 59 hold
buffers, 20 slew buffers and one hold buffer resized to a BUFx2; no existing
cell moved. The flop whose pin stopped run 11's route,
``rx_port.context_fields[246]``, lies more than 3 um from every one of them.

Trial: neighbours rerouted too. The nets of every cell within 1 um of a new
cell in its row, or over it in the rows above and below, lost their wires as
well (signal nets of at most 16 pins with guides; clock nets kept theirs):
1,458 nets, 1,613 to route in all, at 12 threads beside run 12's placement,
tree and global routing stages. The passes went

.. code-block:: text

   ECO route, 155 nets (run 11):        741 / 59 / 43 / 36 / 36, then DRT-1231
   ECO route, 1,613 nets (this trial): 7,982 / 466 / 242 / 60 / 42 / 42, then DRT-1231

and the first stubborn-tiles pass stopped on the same pin,
``rx_port.context_fields\[246\]$_DFF_P_/SI``. Both routes kept 6 Rect Only and
2 Min Width markers on M6 from their first pass to their last, and both
stalled with 10 to 11 M2 spacing markers. The neighbours did not help, and
the change was not kept.

Reading of the router's public source (not checked against the installed
build's own source): a worker adds a pin's access points only where they lie
inside its route box, and raises DRT-1231 when none does. Stubborn-tile boxes
are built around the markers that are left, so a box whose edge crosses that
flop's pin stops the route whatever else is routed. That fits a stop at the
same pin in both trials, and only in the stubborn-tiles pass. The ECO stage
now writes the markers of every pass (``5_2_eco.drc.rpt-N.rpt``), so that a
route that stops still shows where the stalled markers are.

Hold on run 11's extracted database
-----------------------------------

A probe on run 11's routed database with its SPEF found 71 endpoints under 0
at FF before the ECO stage: 31 at the key table SRAMs' write data (20 on
``sram_clock_0``, 11 on ``sram_clock_1``), 19 at the AXI write-data and
control registers on leaves 31 and 35 to 38, and single endpoints elsewhere.
The worst (-10.7 ps, ``tracker.event_pd[8]`` to ``axi.axi_wdata[120]``) has
one gate of data path; its capture clock arrives at 241.2 ps against 193.3 ps
at launch. The capture branch goes through ``clkbuf_5_8_0_core_clk_regs`` at
(64.9, 101.8) um, whose six sinks lie 15 to 40 um to its north (y 117.3
to 141.3 um, x 33.2 to 58.9 um), in a 36.1 ps stage, and then ``clkbuf_leaf_31_core_clk_regs``
(35.2 ps) at the north edge. Global routing's estimates had these paths at
+3 ps or more, so the clock branches to the north-edge AXI registers are
slower extracted than estimated.

The routed database's guides show where the clock wires went. The branch nets
(``clknet_3_2_0_core_clk_regs`` and the like) carry the trunk rule and have
their guides on M4 to M7 above their pins, as ``set_routing_layers -clock
M4-M7`` asks. The leaf nets carry no rule, and the global router gave them
guides on M1 to M3 only (``clknet_leaf_31_core_clk_regs``: 21 guide boxes on
M1, 34 on M2, 18 on M3, none above); the clock layer range held only above
the leaves. Leaf wires therefore share M2 and M3 with the densest signal
wiring, which the estimates model without coupling. That fits run 11's ring
clock leaves (mostly on M3) and these hold misses; it was read on guides and
on the two reports above, and no run has tested a change to it. A tree that keeps those branches short, or
hold repair at global routing with that skew allowed for, would leave the
ECO stage fewer hold buffers to route; neither was run.

ECO stage, resumed
------------------

The build folder was kept, and the ECO stage was started again at 06:16 with
commit d571623's ``flow/eco.tcl`` (the clone was then moved to that commit;
only that file differs from 661e2a5, and no earlier stage ran again). That
commit adds setup repair by sizing after the swaps:

.. code-block:: text

   eco: 109 cells swapped to SLVT
   eco: ss max wns -0.8 ps after the swap
   eco: 33 cells swapped to a slower threshold for hold
   [INFO RSZ-0038] Inserted 9 buffers in 13 nets.
   [INFO RSZ-0051] Resized 3 instances: 2 up, 0 up match, 0 down, 1 VT
   eco: ss max wns 3.8 ps after the setup repair
   [INFO RSZ-0032] Inserted 40 hold buffers.
   eco: ff min wns 2.0 ps after repair
   eco: 55 cells new, resized or moved
   eco: 121 nets to route
   eco: 19 router violations

The stage took 1 h 43 min (19 h 9 min CPU, 36.9 GB); its route's passes went
995 / 53 / 29 / 20 / 20 / 19 and then stayed at 19 to the twentieth, with no
DRT-1231 stop. Of the 19 markers, 7 were M2 spacing between the ring clock's
root nets, which carry the tree builder's double-spacing rule, and the rails,
there from the first pass on and 4 to 12 um from any touched cell; the others
were M2 and M4 spacing and end-of-line markers at two new buffers and one pair
of old nets.

First sign-off run (commit d571623)
-----------------------------------

Final stage, views and ``signoff run --record``: SIGNOFF FAIL, 21 checks
passed. Setup at SS passed (the final stage read +4.5 ps). Failed or open:
routing (25 markers held to the LEF's rules: the router's 12 non-rule markers,
and 13 M5 and M6 spacings between signal wires and the trunk rule's wide
clock wires that the router had passed), DRC (M4.S.2, 2 markers at the M4
end-of-line pair), hold at FF -0.78 ps at one endpoint (``scan_in[8]`` to
``ring.ring_out_data[20]``), slew at SS (4 pins, worst 0.342 ns), and three
pending rows with nothing left under them: the LVS short, the capacitance
item and the ring clock's slew at TT (the leaf split fixed it).

Route repair stage and second sign-off run (commit b60cfab)
-----------------------------------------------------------

Commits 9100a0a to b60cfab add a stage between the ECO and the final stage
(``flow/route_repair.tcl``): the tree builder's rules take the layer's own
spacing on M2 to M4, the signal nets that the ECO route's markers name are
routed afresh over guides drawn round their pins, and the route runs pass by
pass with every net's rule taken off, so that the router judges spacing by
the LEF's tables. The clone was moved to b60cfab, which leaves every earlier
stage's inputs as they were; the repair stage, final stage, views and sign-off
ran again.

.. code-block:: text

   route: 19 markers in the ECO's route, 6 nets to route again (0 without wires)
   [INFO DRT-0199]   Number of violations = 89.
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 router markers left

The stage took 35 min (6 h 30 min CPU, 33.7 GB), most of it the first pass
over the whole die. The second sign-off run gave SIGNOFF FAIL, 21 checks
passed. Routing, DRC and LVS now pass (no marker under the routing row, no
judged DRC marker, no short). Failed or open:

- parasitics: one net, ``clknet_5_11_0_core_clk_regs``, has no or partial
  parasitics at SS, TT and FF. It is a clock branch that the first sign-off
  had at an M5 spacing with ``axi_rid[4]``; the route with the rules taken
  off may have rerouted part of it. Not read further.
- hold at FF: -2.47 ps at 3 endpoints (worst ``axi.slot_part[4]`` to
  ``axi.event_slot[4]``).
- slew at SS: the same 4 pins (worst 0.342 ns at ``_068919_/A``).
  ``_068919_/A`` and ``_068906_/A`` are loads of net ``_022585_`` (10
  loads), whose driver ``_068905_`` the ECO stage's sizing had resized from
  BUFx2 to BUFx3 after ``repair_design`` had run.
- four pending rows with nothing left under them (LVS short, capacitance,
  clock slew, routing), removed from ``signoff/pending`` with this record.

The own checks passed: targets (insertion 316.5 / 234.0 ps, skew 69.0 / 53.2
ps at SS / FF, SLVT 9.9%, utilization 59.8%), bus plan 33 of 33, views,
reset and every scan chain. Layout picture: ``runs/12_routed.png``.

Commit 9ed19ef (not run) raises the ECO's hold margin to 4 ps and repairs
slew after the sizing with 10% of margin. Commit 88ac381 (not run) gives the
tree builder's rules the layer's own spacing on M2 to M4 from the tree stage
on. A probe showed that ``make -n signoff`` runs the sign-off recipe, which
calls make again; it was stopped.
