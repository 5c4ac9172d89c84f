Run 15: layout of the mended RTL (not finished)
===============================================

Run 15 lays out the RTL after five mends found by driving the pins of
``mtt``: a whole-region invalidation or a region resume meeting an
allocation's confirm left the old leaf valid in the slot cache, an error on a
PTE group's first beat let the second beat fill and pair with an older held
beat, the idle sweep reclaimed the leaf of a miss whose reads outlast it, a
refilled hit could lose its bank twice and return in 11 cycles, and a port
accepted a request with 9 older responses inside where the limit is 8. Each
mend has a bench run that fails on the RTL before it (``inval_confirm``,
``error_beat``, ``sweep_wait``, ``hit_refill``, ``backlog``). The tree stage
also gained a balance step (early register leaves get a delay buffer), because
the clock-tree targets are now read with the 5% derates and on both clocks.

The run was made with ``make -j 4 signoff THREADS=12 MTT_ROUTE_ITERATIONS=20``
on the 2.0 GHz Xeon with 15 cores. It had not reached detailed routing when
this record was written, so nothing here is routed or signed off.

Bench on the mended RTL
-----------------------

Every run of the sign-off's bench list passed at seed 1 in a plain Verilator
build and in a build with line coverage, as the sign-off's coverage item
makes it (commit 8b5c41c, where they were 17 runs; from commit 8ea7f12 the five new cases run inside the ``protocol`` run, which passes in both builds).

.. list-table::
   :header-rows: 1

   * - run
     - RTL before the mends
     - mended RTL
   * - ``inval_confirm``
     - 19 errors (stale PFN after the completion at offsets 5 and 6, way left
       after a resume at offsets 5 to 13)
     - pass
   * - ``error_beat``
     - 5 errors (pages answered without a read of their group)
     - pass
   * - ``sweep_wait``
     - 2 errors (no answer in 10,000 cycles after 7 slot reads)
     - pass
   * - ``hit_refill``
     - hits at 11 cycles on both ports
     - pass, worst 10 / 10
   * - ``backlog``
     - 10 accepted with 9 older inside; 33 around a held miss (32 older)
     - pass, 9 and 32 (8 and 31 older)
   * - ``workload``
     - 2,000 hits per 1,000 cycles, latency 5 / 5
     - the same
   * - ``latency``
     - worst 10 / 9
     - worst 10 / 9

The arbitration mend first set ``refilled_alone`` of both ports inside one
loop that also read the other port's flag. The coverage build evaluated it in
the other order, granted one bank to both ports and answered page 0x8d with
page 0x85's PFN::

   ERROR cycle 5323 model: rx tag 168 key 020412 va 000000034008df00 len 64 access 3 accepted 5318: got OK 0a80085001f00, expected OK 0a8008d001f00

The plain build passed, and synthesis reads the final value. Both flags are
now formed ahead of the loop (commit 41e762f), and a throwaway checker counted
no double grant and no port and fill on one bank in all 17 runs of either
build.

The ``latency`` run's check that two equal same-bank streams end within a
few cycles of each other fails at 6 of seeds 2 to 24 on the mended RTL and at
7 of them on the RTL before the mends. Sign-off runs it at seed 1 only, where
it passes. This is a weakness of that check, not yet mended.

First start (commit 50080d9)
----------------------------

The first start ran the RTL with the loop hazard above and was stopped in
global routing once the hazard was found, since a changed RTL file reruns
every stage. Its figures are of logic identical to synthesis.

.. list-table::
   :header-rows: 1

   * - stage
     - wall
     - figures
   * - synthesis
     - about 4 min
     - 68,723 cells (run 14: 68,376)
   * - global placement
     - 5 min 57 s
     -
   * - placement and repair
     - 14 min 31 s
     - setup -55.9 ps (TNS -3,210.4 ps), hold at FF -12.1 ps
   * - tree stage
     - 15 min 13 s
     - setup -33.2 ps (TNS -1,482.8 ps), hold at FF +3.6 ps (run 12: -21.9
       ps, +3.9 ps); 200 gates, 941 copies; 503 and then 59 early leaves
       delayed

``scripts/check_targets.tcl`` on the tree stage's database, with parasitics
estimated from placement and the 5% derates on:

::

   PASS clock_insertion_core_clk_ss 293.5ps <=350ps
   PASS clock_skew_core_clk_ss 68.2ps <=80ps
   PASS clock_insertion_core_clk_ff 201.6ps <=350ps
   PASS clock_skew_core_clk_ff 48.2ps <=80ps
   PASS clock_insertion_ring_clk_ss 135.6ps <=350ps
   PASS clock_skew_ring_clk_ss 26.6ps <=80ps
   PASS clock_insertion_ring_clk_ff 85.4ps <=350ps
   PASS clock_skew_ring_clk_ff 19.6ps <=80ps

In a trial on the placed design of commit 0c182f1 without the balance step,
the same script read 80.5 ps of skew on ``core_clk`` at SS (a miss) and
79.6 ps on ``ring_clk``. On run 14's routed database the core clock's skew
rose by about 14 ps over the tree stage's estimate, so the routed figures
decide. The ring clock's insertion in this start (135.6 ps at SS) is well
below the 237.8 ps of that trial, and the cause has not been looked into.

Second start (commit 8b5c41c)
-----------------------------

The second start runs the mended RTL from an empty folder. It reached
detailed routing.

.. list-table::
   :header-rows: 1

   * - stage
     - wall
     - figures
   * - synthesis
     - 3 min 27 s
     - 68,454 cells
   * - floorplan, global placement
     - 2 min 47 s, 4 min 36 s
     -
   * - placement and repair
     - 15 min 4 s
     - setup -136.9 ps (TNS -9,571.4 ps), hold at FF -11.6 ps
   * - tree stage
     - 15 min 31 s
     - setup -84.4 ps (TNS -331.0 ps), hold at FF +4.4 ps; 397 and then 41
       early leaves delayed
   * - global routing and repair
     - 49 min 8 s
     - no overflow in the first route, 62 gcells over capacity after round
       2; setup -75.6 ps (TNS -1,409.7 ps), hold at FF +3.7 ps

``scripts/check_targets.tcl`` on its tree stage's database (estimated wires,
derates on)::

   PASS clock_insertion_core_clk_ss 296.5ps <=350ps
   PASS clock_skew_core_clk_ss 65.8ps <=80ps
   PASS clock_insertion_core_clk_ff 203.2ps <=350ps
   PASS clock_skew_core_clk_ff 48.1ps <=80ps
   PASS clock_insertion_ring_clk_ss 139.4ps <=350ps
   PASS clock_skew_ring_clk_ss 32.2ps <=80ps
   PASS clock_insertion_ring_clk_ff 90.5ps <=350ps
   PASS clock_skew_ring_clk_ff 25.1ps <=80ps

The worst setup paths after the tree, from the stage's report:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - path
   * - -84.4
     - ``tx_req_va[43]`` to ``tx_port.req_ready`` (port budget, compare and
       OR trees into the ready)
   * - -51.9
     - ``inval.resume_page[27]`` to ``tracker.hit_page[13]``
   * - -29.4
     - ``inval.pass_leaf[0]`` to ``inval.age_hit``; ``pass_leaf`` now also
       drives the tracker's compare of held leaves, and its output slew was
       191 ps

Global routing and its two repair rounds (49 min 8 s) had no overflow in the
first route, and round 2's whole route left 62 gcells over capacity by one to
three tracks (all horizontal). Setup stood at -72.6 ps after round 1 and -75.6 ps (TNS -1,409.7 ps) after round
2, hold at FF +3.7 ps. Run 12 stood at -7.5 ps there. The worst paths at
global routing run through logic that the mends added or widened:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - path
   * - -75.6
     - ``inval.mark_range[12]`` to ``tracker.hit_page[13]`` (the mark compare)
   * - -58.2
     - ``tracker.bus_leaf`` to ``tracker.base_value[4]`` and ``tracker.data``
   * - -55.8
     - ``axi.beat_id[1]`` to ``tracker.fill[266]`` (the beat lookup, which now
       also reads the word station's error and the held read's ID)

The repair did not converge (round 2 ended worse than round 1), so detailed
routing on this database was not worth its two hours, and the run was
stopped a few minutes into it. These paths need
RTL work (the error and pairing terms from registers a cycle earlier, and
the mark compare split) before the next layout.

Run 12 stood at -21.9 ps after the tree. Whether the repair at global
routing and the ECO close these is not known yet. If the ``pass_leaf`` load
stays on the path, a registered copy of the leaf under check would take it
off at the cost of one cycle in the sweep's age read.

Open
----

- Setup at global routing (-75.6 ps) on the mended logic's paths, then
  routing, the ECO, repair and touch-up stages, the final database and the
  whole sign-off of the mended RTL.
- The clock-tree targets on the routed and extracted database, both clocks,
  with the derates.
- The cause of the lower ring clock insertion.
- An entry that takes a leaf in the few cycles between the sweep's last
  check and the kill restarts from the slot lookup (rule L2). No directed
  case covers the hold of a reserve in flight or the drop of a waiting
  reclaim decision.
- A confirm turned into a release while it waits for the slot cache was
  reached only by a throwaway test outside the repository (15 times).
- The protocol models (``make model``) were not run and do not model the
  mends.
- The mutants item passes with six survivors listed as its notes (6, 26, 90,
  94, 99, 109); 99 (``~slot_direct`` stuck at 1 in the tracker's insert
  term) sits beside the confirm logic. None has a better test yet.
