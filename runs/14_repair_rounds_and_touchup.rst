Run 14: route repair in checked rounds, and the timing touch-up stage
=====================================================================

Run 14 is ``make -j 4 signoff THREADS=12 MTT_ROUTE_ITERATIONS=20`` in the
clone and build folder of run 13, every OpenROAD session under
``/usr/bin/time -v``, on the same 2.0 GHz Xeon machine (15 cores, 48 GB).
The stages up to the extraction are run 12's (commit c857b35) and the ECO
stage is run 13's (commit d3ab0e9): their inputs are unchanged, so ``make``
found them up to date by their content stamps and started at the route
repair stage, which ran at commit 0d4c960, with the touch-up, final stage,
views and sign-off after it.

What run 13 left, read on its final database
--------------------------------------------

* **Routing, 13 markers beside** ``net5411``. They are the markers of the
  repair stage's second pass (``Number of violations = 13``). Its third
  pass was of the router's "guides tiles" kind, took no time and reported 0,
  and the stage stopped on that count. A pass of that kind counts only the
  markers in its own tiles. ``drt::check_drc`` over a 25 x 25 um box round
  the spot, with the clock wires held at their drawn widths, finds the 13
  among 96 markers; the other 83 lie on the check's own tile edges
  (x = 83.808 um, y = 55.84 and 67.84 um and so on). Over the whole die the
  same check finds 1,290 markers in 7 min 22 s at 39.3 GB, so a whole-die
  check cannot serve as the stage's count.
* **Hold at FF, -0.74 ps at** ``ring.ring_out_data[20]`` **from**
  ``scan_in[8]``. The port budgets take as reference the register nearest
  the clock's mean arrival (``at_mean_arrival``), chosen when the
  constraints are read. The ECO stage reads them before its parasitics, so
  its reference had 124.5 ps of clock latency at FF and the path read
  +11.6 ps there; the sign-off run, which times each corner in a session of
  its own after the parasitics, took ``ring.ring_out_data[24]`` at 112.2 ps.
  With the parasitics read first and both corners loaded, the flow takes
  ``ring.first_data[3]`` (114.0 ps), nearest both corners' means, and reads
  +1.05 ps.
* **Setup at SS, -0.40 ps at** ``tracker.writes[12]``: the flow's timing on
  the extracted database reads the same -0.40 ps. The path has four RVT and
  two LVT cells that the ECO stage did not swap, since it read +3.8 ps there
  before its route.
* **Slew at SS,** ``_065586_/A2`` **at 0.356 ns**: the net ``_008675_``,
  65 um from the QN of ``tracker.key_top[11]`` (``SDFHx2``, RVT) with
  34.6 fF of wire; the flow reads the same 356.38 ps.

What changed
------------

.. list-table::
   :header-rows: 1

   * - commit
     - what
   * - 5858a20
     - The route repair stage checks the markers of its route's last pass
       that listed any again in place (``drt::check_drc`` in a box 2 um
       round them, clock wires held), keeps those that meet one of the
       router's on the same layer, and routes the signal nets of those again,
       in up to three rounds. New touch-up stage (``flow/touchup.tcl``,
       ``5_4_touchup.swaps``): extraction of the repaired database, the
       parasitics read before the constraints, then threshold-voltage swaps
       alone (slew: the driver to SLVT; setup: the failing path's cells to
       SLVT; hold: one cell a round to a slower twin where setup keeps
       25 ps), with 2 ps of setup and 3 ps of hold margin for the port
       budgets' other reference. The final stage makes the swaps, each
       checked to be a twin of the same width.
   * - 0d4c960
     - Every pass of the route repair stage in the router's incremental
       rip-up mode. In a first try at 5858a20 (stopped in its third round)
       the guides-tiles pass again changed nothing and reported 0 in both
       rounds, and the check found 13, then 8 markers standing.

Stages
------

Figures from the stage logs (``scripts/stage_times.py``). The stages up to
the ECO stage are runs 12's and 13's (see their records); the stages below
ran at commit 0d4c960.

.. list-table::
   :header-rows: 1

   * - stage
     - wall
     - CPU
     - peak memory
     - figures
   * - route repair, 14 threads
     - 59 min 24 s
     - 10 h 56 min
     - 34.6 GB
     - round 1: the ECO route's 6 nets routed again, passes 154 / 7 / 13 /
       4 / 4 ... 4 (20 passes); the 4 markers checked in place stand, all
       between ``_028371_`` and ``_052257_`` on M4. Round 2: those two nets
       routed again, passes 58 / 9 / 6 / 4 ... 4; the router's count again
       names the same 4 markers, with the same boxes, and the check in place
       finds no marker at all in the box 2 um round them
   * - touch-up, 8 threads
     - 4 min 13 s
     - 7 min 38 s
     - 3.1 GB
     - 9 swaps (below)
   * - final stage
     - 4 min 43 s
     - 7 min 30 s
     - 3.3 GB
     - the 9 swaps made
   * - views (four sessions side by side, then the list)
     - about 3 min
     - 14 min 54 s
     - 2.3 GB
     -

The router's count in round 2 is not taken as the stage's figure. A second
route in one session lists the first route's markers again (see
``marker_nets`` in ``flow/route_procs.tcl``), and round 2's four markers are
round 1's to the nanometre, on two nets whose wires round 2 had taken off
and drawn anew. The sign-off run decides: its routing item finds no marker
(below).

The touch-up stage on the repaired database:

.. code-block:: text

   touchup: ss max wns -0.40 ps before the swaps
   touchup: ff min wns 1.05 ps before the swaps
   touchup: 1 pins over the slew limit at SS before the swaps
   touchup: tracker.key_top\[11\]$_DFF_P_ SDFHx2_ASAP7_75t_R to SDFHx2_ASAP7_75t_SL (slew 356.38 at _065586_/A2)
   touchup: _076556_ OR4x1_ASAP7_75t_L to OR4x1_ASAP7_75t_SL (slew 316.59 at _076557_/B)
   touchup: _104462_ AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_SL (setup at tracker.writes[12]$_DFF_P_/D)
   touchup: _104461_ OAI22x1_ASAP7_75t_R to OAI22x1_ASAP7_75t_SL (setup at tracker.writes[12]$_DFF_P_/D)
   touchup: _103886_ AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_SL (setup at tracker.writes[12]$_DFF_P_/D)
   touchup: _097517_ OA21x2_ASAP7_75t_R to OA21x2_ASAP7_75t_SL (setup at tracker.writes[12]$_DFF_P_/D)
   touchup: wire5391 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL (setup at tracker.writes[12]$_DFF_P_/D)
   touchup: tracker.early_page\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL (setup at tracker.writes[12]$_DFF_P_/D)
   touchup: input909 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R (hold at ring.ring_out_data[20]$_SDFF_PP0_/SI)
   touchup: ss max wns 3.50 ps after 9 swaps of 9 cells
   touchup: ss min wns 13.11 ps after 9 swaps of 9 cells
   touchup: ff max wns 213.63 ps after 9 swaps of 9 cells
   touchup: ff min wns 3.83 ps after 9 swaps of 9 cells
   touchup: 0 pins over the slew limit at SS after 9 swaps of 9 cells

The slew step takes each pin within 2% of the limit, so ``_076557_/B`` at
316.59 ps got its driver swapped too.

Sign-off
--------

``signoff run`` (signoff 1.6d) on the final database, first at commit
0d4c960 with run 13's pending rows still in place:

.. code-block:: text

   SIGNOFF FAIL mtt (not signed off): 24 passed; failed: routing, slack,
   electrical
   fail pending/slew/*: nothing fails under the pending row mtt:electrical:slew/*: remove the row
   fail pending/setup/func/SS: nothing fails under the pending row mtt:slack:setup/func/SS: remove the row
   fail pending/hold/func/FF: nothing fails under the pending row mtt:slack:hold/func/FF: remove the row
   fail pending/hold/shift/FF: nothing fails under the pending row mtt:slack:hold/shift/FF: remove the row
   fail pending/*: nothing fails under the pending row mtt:routing:*: remove the row

Commit 4cfd065 removed the five rows, and ``make signoff`` ran again in the
same clone and build folder; every stage was up to date, so only the
sign-off run and the own checks ran (45 min):

.. code-block:: text

   SIGNOFF PASS mtt: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record
   figures: ... power_mw=108.13 period_ns=1 setup_slack_ns=0.003497
   hold_slack_ns=0.002034 timed_endpoints=60096 ...

* Slack: 36 of 36 items; setup +3.50 ps at SS, hold +2.03 ps at FF.
* Electrical: 13 of 13 items; no pin over the slew limit.
* Routing: 6 of 6 items, no marker.
* DRC (3 of 3), LVS (7 of 7), parasitics, corners, clocks (clock slew
  43.1 ps at TT; core port skew 32.4 ps at SS), IR (1.67% on VSS,
  11.7 mV; 1.25% on VDD), power (108.1 mW at TT, of which 86.2 mW in the
  macros as stated, 12.1 mW clock, 2.5 mW leakage), gatesim (24 of 24,
  the ``workload``, ``latency`` and ``race`` runs on the final netlist
  among them), equivalence, mutants (the survivors that the tool lists as
  notes), and the rest pass.
* ``lock`` is not applicable in the run's clone, which has no lock folder
  beside it; the lock is compared in CI (``make test``).

The project's own checks all pass on the final database: insertion delay
317.5 / 234.3 ps and skew 69.9 / 53.3 ps at SS / FF, SLVT 9.9%, final
utilization 59.8%, signal wires up to M7, the bus plan's 33 rows (bits,
lengths and repeaters the same as run 13's), every scan chain shifts, the
reset simulation, and the hand-off views against the database and the
constraints.

Open after run 14
-----------------

* **Run time.** A ``make signoff`` from an empty folder takes about 7 h on
  this machine (run 12's stages through detailed routing, run 13's ECO
  stage and run 14's later stages and sign-off add up to that), against the
  5-hour target. Run 14 itself was assembled from the stages of runs 12 and 13
  by their content stamps; no single run from an empty folder at commit
  4cfd065 has been made.
* **The ECO stage reads its constraints before its parasitics.** Its port
  budgets therefore take a reference register chosen on estimated wires
  (124.5 ps of clock latency at FF where the sign-off takes 112.2 ps), and
  its hold repair of port paths aims at the wrong budget. The touch-up stage
  mends what is left; changing the ECO stage would run it again.
* **Port budgets in the flow's two-corner sessions.** With both corners
  loaded, ``at_mean_arrival`` takes the register nearest both corners'
  means, where the sign-off run, one corner a session, takes the one
  nearest that corner's mean. The touch-up stage keeps 3 ps of hold and
  2 ps of setup margin for it: on this run the difference was 1.8 ps of
  hold at FF on ``scan_in[8]``.
* **The router's counts after a repeated route.** The route repair stage's
  second round reported round 1's 4 markers again; only the check in place
  and the sign-off run show that none stands. The check in place looks
  only in a box round the router's last markers.
* ``router_violations`` in ``flow/setup.tcl`` returns 0 when its report is
  missing (log lines only; not changed, so that the earlier stages stand).
* **Surviving mutants.** The mutants item passes, and lists 8 survivors as
  notes: numbers 2 (``rtl/mtt_port.sv`` line 176), 6 (``rtl/mtt_tc_bank.sv``
  line 86), 19 and 26 (``rtl/mtt_tracker.sv`` lines 163 and 532), 90
  (``rtl/mtt_axi.sv`` line 300), 94 and 99 (``rtl/mtt_tracker.sv`` lines 861
  and 1393) and 109 (``rtl/mtt_inval.sv`` line 303). Each needs a better
  test; none has one yet.

Release
-------

The record's own commit, 12bdf64, differs from 4cfd065 only in records,
documents (among them ``doc/bus_plan.rst``, whose table is unchanged) and
``scripts/stage_times.py``. ``make signoff`` ran at 12bdf64 in the same
clone and build folder, every stage up to date, and gave again ``SIGNOFF
PASS mtt: 27 passed`` with every own check passing and the same recorded
figures. Tag ``v1.0`` is on 12bdf64. No build of that commit from an empty
folder has been made (about 7 h on this machine).
