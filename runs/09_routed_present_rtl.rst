Run 09: the present RTL routed, with setup repaired on the built tree
=====================================================================

Commit b9d7bff (RTL of commit 7858d4d, with the RTL's 200 clock gates),
built by ``make signoff THREADS=12`` in a fresh clone under
``/var/cache/mtt-run09`` with an empty build folder, with every OpenROAD and
Yosys session wrapped in ``/usr/bin/time -v`` (``OPENROAD="/usr/bin/time -v
openroad"``) so that each stage's wall time, CPU time and peak memory are in
its log. ``scripts/stage_times.py`` reads them. Stages run at 8 threads, and
the detailed router at 14.

The run was started at 16:55 from commit fb2525f. It stopped at the end of
global routing (GRT-0116, below), was resumed at 18:04 from a71824b, and
was restarted at 18:18 from the tree stage on b9d7bff, whose tree stage
repairs setup before hold. Synthesis, floorplan and both placement stages
were not run again after the stops, since their inputs' content was
unchanged, and the placement databases are those of the first start.
Detailed routing was stopped at the end of the first working day and
started again the next, bounded to eight passes (below). The ECO stage was
stopped in its routing, and the final stage and part of the sign-off run
were run by hand on the routed database without it, so this run has no
result of the whole chain.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - wall
     - CPU
     - peak memory
     - figures
   * - synthesis
     - 16:58
     - 3 min 10 s
     - 3 min 40 s
     - 0.6 GB
     - 68,259 cells, 200 clock gates from the RTL
   * - floorplan
     - 17:01
     - 2 min 37 s
     - 2 min 36 s
     - 1.9 GB
     - the frozen outline, 53.6% at the floorplan
   * - global placement
     - 17:06
     - 5 min 12 s
     - 8 min 36 s
     - 2.8 GB
     -
   * - placement
     - 17:20
     - 13 min 32 s
     - 28 min 35 s
     - 2.5 GB
     - setup -67.0 ps, TNS -2,506 ps; hold at FF -12.2 ps before the tree
   * - clock tree
     - 18:32
     - 14 min 42 s
     - 33 min 43 s
     - 3.0 GB
     - 202 enable trees (1,462 buffers), trunk of two ``BUFx16f``; setup
       repair in 4 min 35 s from -246.5 ps (TNS -84.4 ns, 1,927 endpoints)
       to -27.3 ps, TNS -904 ps; 1,046 hold buffers,
       hold at FF +4.2 ps
   * - global routing and two repair rounds
     - 18:55
     - 22 min 58 s
     - 50 min 10 s
     - 3.2 GB
     - overflow 0 at 33.2% use; setup -97.8 ps after round 1, -4.7 ps (TNS
       -12.6 ps) after round 2; hold at FF +2.7 ps; 75,552 cells, 59.2%
       utilization, SLVT 8.5%; on placement estimates insertion 282.7 /
       194.4 ps and skew 54.5 / 39.9 ps at SS / FF (``make check-targets``)
   * - detailed routing
     - 02:00
     - 2 h 54 min (second start, eight passes)
     - 36 h 27 min
     - 34.3 GB
     - 168 router violations after pass 7 (38,943 after the first pass)
   * - extraction for the ECO
     - 02:00
     - 1 min 13 s
     - 1 min 13 s
     - 1.3 GB
     - setup -84.9 ps (TNS -6,882.8 ps, 356 endpoints), hold at FF -11.8 ps
       (TNS -145.7 ps)
   * - ECO
     - stopped at 03:32
     - 1 h 32 min to the stop
     -
     - 37.5 GB
     - repair to -25.7 ps and +5.0 ps; its routing was in pass 2 when it was
       stopped
   * - final stage on the routed database, without the ECO (outside the
       chain)
     - 03:37
     - 4 min 35 s
     -
     - 3.4 GB
     - the same slack as the extraction above; GDS in 3 min

Setup after the tree
--------------------

Before b9d7bff the tree stage repaired only hold, and the tree cost about
190 ps of setup. On the tree of this RTL (probe, same netlist and
placement, 4 threads) the 1,931 failing endpoints at SS fell into these
classes, by launch and capture latency taken from each path:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - WNS (ps)
     - TNS (ns)
   * - clock-gate enable (ICG ENA or SE)
     - 77
     - -259.8
     - -10.5
   * - launch later than capture by 40 ps or more, half the miss or more
     - 1,156
     - -114.6
     - -51.0
   * - long data path
     - 616
     - -118.3
     - -21.0
   * - port or SRAM at either end
     - 82
     - -178.7
     - -8.4

Three causes stand behind most of them:

* ``tracker.state[59]`` (entry 11's DONE bit) starts 890 failing paths,
  53% of the TNS. The decode of state != DONE took a ``BUF``, an ``INV``
  and an ``AND5`` (179 ps) before the merge compare that selects the page,
  key and leaf of every entry. Commit 3462f25 keeps it in a register.
* ``rx_req_valid`` reached the enable of ``xbar.fill_gate`` through the
  fill arbitration (the 27 worst endpoints, -238 to -260 ps). The fill
  registers are read only in the cycle after a win, so commit 3462f25 opens
  the gate on any claim.
* The enable trees took every load of an enable's source, data pins
  included, so 101 failing data paths sat one or two tree buffers (72 ps on
  average) behind their driver. Since b9d7bff the trees take only gate and
  scan enables.

The gate tree and the register tree part right after the trunk, so
pessimism removal gives back only 8.6 ps, and a path from a free register to
a gated one pays the 5% derates on about 250 ps of clock. A probe that
delayed the whole gate tree by one to four buffers took TNS from -90.9 ns
to -53.7 ns but made WNS worse and broke hold on 9 to 780 endpoints, so it
was not adopted. ``inval.clear_active`` to ``inval.used`` and
``tracker.fill`` to ``tx_port.req_ready`` do not appear among the failing
endpoints on this tree.

Repair after the tree, at 4 threads on the probe:

.. list-table::
   :header-rows: 1

   * -
     - tree stage as before
     - hold, then setup repair
     - setup, then hold repair, enable trees of enables only (b9d7bff)
   * - setup after the tree stage
     - -259.8 ps, TNS -90.9 ns
     - -28.1 ps, TNS -1.0 ns
     - -27.3 ps, TNS -0.9 ns
   * - hold at FF after the tree stage
     - +4.2 ps
     - -4.6 ps
     - +4.2 ps
   * - setup repair time
     -
     - 289 s
     - 315 s
   * - endpoints to repair in global routing, round 1
     - 2,236
     - 554
     - 611
   * - setup after round 1
     - -114.8 ps
     - -56.9 ps
     - -97.8 ps

The note in the tree stage that setup repair there had not finished its
first pass after 16 minutes was not seen again on this tree. The -97.8 ps
after round 1 comes from one register output driving 32 fF that repair left
alone; every other endpoint was at -50 ps or better, and round 2 ended at
-4.7 ps.

Global routing stop
-------------------

The first start stopped in the second repair round: its incremental route
left one gcell over capacity by one track (M2 or M3 at x = 91.2 um, y =
86.6 um, beside ``clknet_2_1_0_core_clk_regs``), and the incremental router
stops on any overflow (GRT-0116). Since a71824b the rounds' incremental
routes accept an overflow and write it to their own reports. Neither round
of the restarted run reported one.

Detailed routing
----------------

The router ran at 14 threads from 18:55. Each pass, with its wall and CPU
time (probes of global routing at other M2 settings and a target check
shared the machine during passes 0 and 1):

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - wall
     - CPU
   * - 0
     - 38,943
     - 42 min
     - 9 h 09 min
   * - 1
     - 10,287
     - 57 min
     - 12 h 39 min
   * - 2
     - 8,817
     - 40 min
     - 8 h 46 min
   * - 3
     - 863
     - 27 min
     - 5 h 54 min
   * - 4
     - 331
     - 9 min
     - 1 h 53 min
   * - 5
     - 244
     - 5 min
     - 1 h 02 min
   * - 6
     - 202
     - 5 min
     - 56 min
   * - 7
     - 173
     - 5 min
     - 51 min
   * - 8
     - 168
     - 5 min
     - 51 min
   * - 9
     - 142
     - 7 min
     - 1 h 03 min
   * - 10
     - 132
     - 5 min
     - 51 min

Peak memory was 35.7 GB. After the first pass the violations sat where
run 08's did: 12,228 M2 end-of-line keep-outs, 2,454 M2 shorts and 1,868
M3 spacing violations. After pass 2, M2 keep-outs (2,526) and M3 spacing
(879) still led. From pass 5 on each pass took about 5 minutes and removed
a tenth of what was left or less. The run was stopped in pass 11, which
had taken the count only from 132 to 129 in 7 minutes.

The router keeps no state between starts, so detailed routing was started
again from its beginning at 23:02, on b9d7bff with two later ECO-stage
commits picked onto it (8f35927 and b8e14dc, which change only
``flow/eco.tcl`` and the ECO stage's key in ``flow/flow.mk``), and with
``MTT_ROUTE_ITERATIONS=8``. The bound was set because the tail had stopped
converging, and it is part of the stage's key, so a run without it routes
again. The passes gave exactly the counts of the first start (38,943,
10,287, 8,817, 863, 331, 244, 202, 173, 168), which shows that the router
repeats at a fixed thread count. Alone on the machine, the eight passes
took 2 h 54 min (36 h 27 min of CPU, 34.3 GB peak): 38, 52, 36, 20, 7, 5,
4, 4 and 4 minutes.

What the router could not remove
--------------------------------

The 168 violations that the eight passes left were read back against the
routed database (``5_route.drc.rpt``):

.. list-table::
   :header-rows: 1

   * - layer
     - violation
     - count
     - nets
   * - M2
     - Rect Only
     - 81
     - clock nets under the wide-wire rule
   * - M4
     - Rect Only
     - 21
     - clock nets under the wide-wire rule
   * - M4
     - metal spacing, end-of-line keep-out, short
     - 50
     - those clock nets against VDD and VSS (46), and between two of them (4)
   * - M3, M5
     - metal spacing
     - 8
     - those clock nets against VDD and VSS
   * - M2
     - end-of-line keep-out, spacing, short
     - 8
     - 4 between signal nets, 4 with a clock net

Every clock net in the report, 52 of them, is one of the 96 tree nets that
the tree stage puts under the wide-wire rule, and 164 of the 168 markers
involve one. Two causes show in the geometry:

* The rule gave M2 and M3 a width of 54 nm, which is not in the kit's
  width table for those layers (18, 90, 162 nm and up). The only M2 and M3
  wire of a clock net is the stub from a buffer pin up to M4, and the
  router leaves such stubs in shapes that break the layers' rectangle-only
  rule.
* The M4 markers stand at x = 91.1, 123.5, 134.3, 172.1, 177.5 and
  199.1 um, on the 5.4 um pitch of the M5 straps. Under each strap the grid
  has a via stack from every M2 rail, 0.54 um apart, with a pad on M4. A
  120 nm wire needs 72 nm to either side by the kit's wide-metal spacing,
  which those pads leave no room for, so a wide M4 clock wire cannot pass a
  strap column.

Run 06, which had no wide-wire rule, routed to zero violations, and its
tail went 321, 16, 2, 1, 1, 0. Since commit 1124730 the rule keeps the
default width and spacing on M2 to M4 and widens only M5 to M7. The placement
estimate reads the rule's M1 ratio, which is unchanged, so the tree stage
gives the same figures (run 10's tree stage on the new rule: -32.8 ps and
+3.8 ps, as before it). Taking the rule off the tree nets entirely was
measured on run 10's tree with placement estimates (``make check-targets``
on copies of its database): insertion at SS went from 276.0 ps to 298.5 ps
with the rule left only on the three trunk nets, and to 333.5 ps with no
rule at all, so the rule stays on M5 to M7.

Why the router is slow
^^^^^^^^^^^^^^^^^^^^^^

Run 08's first pass left 39,458 violations, 24,400 of them on M2 and 12,693
of those end-of-line keep-outs. To find their cause, a window of run 08's
global-routed database (30 x 23.5 um at x = 150 to 180 um, y = 64 to 88 um,
3,020 cells, in the densest macro-free logic) was cut out with its power
grid and routed alone at 4 threads. The window's first pass has the same
mix as the whole design (57% on M2, keep-outs 32% of all). The router
lists each keep-out three times (the box and its two edges), so its 378
M2 keep-outs are 126 conflicts:

* 116 are between two input pins of one cell, and 104 of them are two M1
  pins 54 nm apart whose vias landed on the same M2 track. The via's M2
  landing is 28 nm long, which leaves 26 nm between the line ends, where
  the keep-out asks for 31 nm.
* None is at a cell boundary, so the one-site padding does not act on them.
  Eight are beside a rail, and delay, tap and ``xp`` cells take no part.
* Per instance, ``AO221x1`` and ``AO221x2`` make about 0.7 conflicts,
  ``OA33x2`` 0.47 and ``AO32x1`` 0.20. The common ``AO21x1``, ``OR3x1``
  and ``AND3x1`` make as many in all at 0.04 to 0.06 each.
* Pin access leaves no pin without an access point, and asking for six
  changed nothing. The conflicts come from the router's choice between the
  access points.
* Most M2 shorts pair the clock pin of ``SDFHx1`` with its scan pins.

Trials on the window, one change at a time, first pass:

.. list-table::
   :header-rows: 1

   * - setting
     - violations
     - M2 keep-outs
     - M2 shorts
   * - M2 adjustment 0.25
     - 1,310
     - 528
     - 139
   * - M2 0.45 (the flow)
     - 1,017
     - 378
     - 57
   * - M2 0.65
     - 914
     - 306
     - 38
   * - M2 0.80
     - 877
     - 273
     - 14
   * - M2 0.65, M3 0.50
     - 959
     - 372
     - 23
   * - vias in pins on M1 only
     - 1,194
     - 510
     - 59
   * - ``-min_access_points 6``
     - 1,024
     - 369
     - 70

At 0.80 the window stayed ahead of 0.45 only for three passes (877, 212,
193 against 1,017, 258, 233) and the two were level after the fourth. The
window could not time the last passes, because the ports added at its edge
kept violations of their own. On the whole design, from this run's tree
database:

.. list-table::
   :header-rows: 1

   * - M2 adjustment
     - overflow
     - wire length (um)
     - setup at SS after global routing, before repair
   * - 0.45 (the flow)
     - 0 at 33.2% use
     - 1,101,444
     - -159.0 ps (same tree in the probe above)
   * - 0.65
     - 0 at 35.9% use, 13 extra iterations
     - 1,139,315
     - -274.2 ps
   * - 0.80
     - not removed in 30 extra iterations, and the clock rule began to be
       dropped (GRT-0273), so it was stopped
     -
     -

At 0.65 the wire that leaves M2 detours on M4 to M6 and costs 115 ps of
setup before repair, for a tenth fewer violations in the window's first
pass. The flow keeps 0.45, and the router's time is still open.

Clock skew by delay (probe)
---------------------------

The tree builder balances by level count, not by delay. A probe on the tree
of this RTL (before b9d7bff's repair order, 4 threads) measured every
register's clock arrival as ``make check-targets`` does, with the derates
off. Gate copies that drive one or two registers arrive at 240 to 242 ps at
SS, and free registers under 20-register leaf buffers and the SRAM leaves
at 277 to 283 ps. The latest leaf is ``clkbuf_leaf_68_core_clk_regs`` (20
registers over 53 um, 282.7 ps). Run 08's southwest corner is not among the
20 latest leaves of this tree.

The probe's step (not in the flow) runs after the tree is built: it splits
the ten latest wide leaves at the centres of their halves, sizes up five
SRAM branch buffers, and puts a shared delay buffer ahead of groups of early
leaves on one parent net (309 cells, 59 um2), resized over ten measured
rounds:

.. list-table::
   :header-rows: 1

   * - after the tree stage, SS / FF
     - tree as built
     - balanced
   * - skew (ps)
     - 54.9 / 40.1
     - 38.0 / 27.9
   * - latest register arrival (ps)
     - 282.7 / 194.4
     - 282.0 / 192.8
   * - setup WNS at SS (ps)
     - -259.8
     - -254.0
   * - hold WNS at FF (ps)
     - +4.2
     - +3.1
   * - hold buffers
     - 1,314
     - 1,363

Its smallest step (a ``BUFx16f``, 7 to 22 ps) is too coarse for the
earliest 1,250 registers, which stay 10 to 25 ps ahead. The tree as built
already meets the 60 ps budget before routing, so the step waits for this
run's routed and extracted skew. The tree stage's own ``report_clock_skew``
(108.2 ps at SS) is set by a gate one level ahead of its registers on a path
with 437.6 ps of slack, and is not the project's skew figure.

Extracted timing and the ECO stage
----------------------------------

Extraction of the routed database (before the ECO, with the 168 router
violations still in it) gave, against the estimates after global routing:

.. list-table::
   :header-rows: 1

   * - figure
     - after global routing
     - extracted
   * - setup at SS
     - -4.7 ps, TNS -12.6 ps
     - -84.9 ps, TNS -6,882.8 ps, 356 endpoints
   * - hold at FF
     - +2.7 ps
     - -11.8 ps, TNS -145.7 ps
   * - setup at FF, hold at SS
     -
     - +210.2 ps, +14.7 ps

The ECO stage then ran for the first time on a routed database. Its repair
found 93 slew violations (122 buffers), took setup from -84.9 ps to
-25.7 ps (2 endpoints left) by resizing 210 cells, and added 219 hold
buffers for +5.0 ps at FF. Part of that repair ran on nets without
parasitics (EST-0027), so its figures are estimates. 554 cells were new,
resized or moved, and their nets lost their wires. Its detailed routing then
behaved as a whole new route rather than a patch:

.. code-block:: text

   pass 0   10,368 violations   32 min 37 s   (M2 shorts 988, M3 shorts 1,100, M4 shorts 939)
   pass 1    1,633 violations
   pass 2    5,126 violations at half way, 26 min in, when it was stopped

The stage would have needed about another hour, which the working day did
not have, so it was stopped at 03:32 and the final stage was run by hand on
the routed database without the ECO, in a separate build folder
(``flow/final.tcl`` and ``flow/gds.py`` as the chain runs them). Its
figures below are therefore those of the routed design before the ECO, and
no figure of this run comes from a whole chain. The ECO as written costs as
much routing time as the router's later passes, which the flow's time budget
cannot carry. It has to touch less, or route only what it touched.

Clock tree, extracted
---------------------

``make check-targets`` on the final database with its SPEF (the derates
off):

.. code-block:: text

   PASS clock_insertion_ss 268.7ps <=350ps
   PASS clock_skew_ss 69.6ps <=80ps
   PASS clock_insertion_ff 196.2ps <=350ps
   PASS clock_skew_ff 60.2ps <=80ps
   PASS utilization_final 59.2% -
   PASS slvt_share 8.5% <=35%

Insertion came out 14 ps under the placement estimate (282.7 ps) and skew
15 ps over it (54.5 ps), so the tree meets the specification's 80 ps but not
the plan's own 60 ps budget at SS. The balancing probe above (38.0 ps on
estimates) is the step that would take it back under.

Bus plan on the routes
----------------------

``make check-bus-plan`` on the final database: 30 of 33 buses pass. The
three that fail:

.. code-block:: text

   FAIL return crossbar: ... wire 15367 um (M2 1%, M3 21%, M4 39%, M5 27%, M6 8%, M7 4%), off-plan 12.4%
   FAIL fill to the bank stations: ... 492 capture bits planned a stage apart, 516 found
   FAIL table reads: ... length 28.8 um, ... off-plan 24.1%: 24.1% of the wire outside M2 M3 M4

Run 06's request crossbar, refill request and purge probes failures are
gone. The table reads are a 29 um bus, so a few stubs on M5 make a quarter
of its wire.

Sign-off items on the routed database
-------------------------------------

``signoff run signoff/mtt.toml -D build=... --only placement,macros,grid,
routing,antenna,power,ir,drc,lvs,parasitics,corners,slack,clocks,electrical
-j 12`` on the final stage's output (the routed database before the ECO):

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       15 of 15 items passed
   PASS  corners      11 of 11 items passed
   PASS  clocks       16 of 16 items (the 17th is the run 06 pending row on clock slew, now met)
   FAIL  slack        setup/func/SS -0.084886 ns, 359 of 29614 endpoints, 6.883 ns in all;
                      hold/func/FF and hold/shift/FF -0.011759 ns, 49 endpoints
   OPEN  electrical   slew/func/SS 416 pins over, worst _066477_/A 0.4229 ns (at most 0.32);
                      2 pins at TT and FF
   FAIL  lvs          3 shorts: VSS to clknet_5_13__leaf_core_clk_regs, _042517_ to
                      clknet_0_core_clk, _043919_ to _044196_
   FAIL  drc          rule/M4.AUX.3 and rule/M4.W.3, 2 markers each at (206.44, 97.6),
                      in the 90 of the die's 450 windows that the deck ran on
                      (62,636 markers in 18 rules that stock blocks break too are not judged)
   FAIL  parasitics   core_clk_trunk_0 and core_clk_trunk_1 without parasitics
   FAIL  routing      the router's own leftovers: Rect Only M2 81, M4 21; spacing M4 44,
                      M5 5, M3 1; end-of-line keep-out M4 5, M2 3; shorts M2 2, M4 1
   ERROR power, ir    the final netlist could not be read (below)

The tool's slack equals the flow's own extraction to the picosecond.
Output setup at ``cmd_ready`` now passes. The slew misses are no longer at
clock-gate enables and scan enables, where run 06 had them. The DRC markers
are the router's own Rect Only markers on ``clknet_4_13_0_core_clk_regs``, and
the shorts are among its leftover violations, so all three layout failures
come from the wide-wire rule's nets or the unfinished routing. No marker of
a judged rule lies on the macro grids' vias or on the M6 and M7 straps in
the windows that were read. The routing item took 27 minutes and the clocks item 31, the others up to 17. Clock slew, which run 06 missed at TT on gated registers, now passes, so its pending row is removed.

The netlist name clash
----------------------

The sign-off tool's power and IR items stopped on reading the final
netlist:

.. code-block:: text

   ERROR: Cannot add cell `\core_clk_trunk_0' because a signal with the same
   name was already created

The tree stage named each trunk buffer and the net that it drives alike,
which a database allows and a Verilog netlist does not. Since commit
bf6d507 the buffers are ``core_clk_trunk_buffer_N``.

Run 10, first stages
--------------------

Run 10 builds main (RTL 3462f25) in ``/var/cache/mtt-run10``, at 8
threads and beside run 09's router, to global routing:

.. list-table::
   :header-rows: 1

   * - stage
     - run 09
     - run 10
   * - synthesis
     - 68,259 cells
     - 68,394 cells
   * - placement, setup at SS
     - -67.0 ps, TNS -2,506 ps
     - -50.1 ps, TNS -2,384 ps
   * - tree, setup before repair
     - -246.5 ps, 1,927 endpoints
     - -229.1 ps, 834 endpoints
   * - tree, after repair
     - -27.3 ps, TNS -904 ps, hold +4.2 ps
     - -32.8 ps, TNS -908 ps, hold +3.8 ps
   * - global routing and repair (rule wide on M2 to M7, commit 8f35927)
     - -4.7 ps, TNS -12.6 ps
     - -27.8 ps, TNS -28.1 ps, hold +5.1 ps

The RTL change of 3462f25 halved the failing endpoints after the tree, as
its two causes predicted. With the clock rule narrowed to M5 to M7
(commit 1124730, built at 0e18a45), the tree stage gave the same figures,
but the second repair round of global routing ended at -461.4 ps (TNS
-20.6 ns) and -25.6 ps of hold.
The round's repair had reached -7.5 ps. The incremental route after it gave
some signal nets routes of five to ten times their pin span: net
``_025957_`` (37.7 um between its pins) got 413.8 um of route guides and
47.5 fF, against 6.5 fF estimated from placement, and 585 nets carry guides
more than four times their span (524 on run 09's database, whose longest is
261 um). A whole route from scratch of the same placement (probe, 4
threads) gave -17.6 ps, TNS -76.5 ps, +2.7 ps of hold, no overflow in its
final congestion table, and 7.1 fF on ``_025957_``. Since commit a3e3313
each repair round ends with such a route. Run 10 was started again from the
tree stage on that commit. Its first round read -108.0 ps after the whole
route (against -83.8 ps after the incremental one before), and it was
stopped in the second round at the end of the day, so the change is not yet
shown on a finished stage. Why the incremental route detours is not found.

Not run or not checked
----------------------

* The ECO stage's routing did not finish, so there is no final database of
  the chain, and hold and setup after the ECO were not measured on
  extracted parasitics. The final stage, the GDS and the sign-off items
  below ran on the routed database without the ECO.
* The views and ``make check-views`` were not run on this run's final
  database, and neither was the gate-level bench (the sign-off tool's
  gatesim item) nor its equivalence items.
* The sign-off tool's power and IR items could not read the final netlist
  (the name clash above).
* Commit 3462f25's RTL changes were checked by the sign-off tool's design,
  bench, mutants and coverage items and by ``make ci-flow early``, and run 10
  has taken them through global routing; nothing of them is routed.
* The enable-tree change was measured only together with setup repair after
  the tree, not alone.
* The window study routed no window to convergence and did not cover the
  SRAM edges. A ``dont_use`` of the masters that make most keep-outs was not
  tried.
* The narrowed clock rule (commit 1124730) has not been through detailed
  routing.
* The hold buffer that repair puts on the ``axi_arready`` input net (135 ps
  on 61 setup paths in the probe) has no fix yet.
