Run 03: placement after the first RTL retiming
==============================================

Same flow as run 02, on commit 82aa9eb's RTL plus the tracker of commit
267c3dc (identical to that commit's sources). The hit path and the miss path
were retimed as run 02 called for.

.. code-block:: text

   make place MTT_BUILD=build/run03
   stage 3_place
   setup ss: wns -274.9 ps, tns -62726.2 ps
   hold ss: wns 16.2 ps, tns 0.0 ps
   setup ff: wns 148.8 ps, tns 0.0 ps
   hold ff: wns -12.0 ps, tns -649.3 ps
   utilization 57.5% (23539 um2 of 40955 um2 core, cells, taps and macros)
   standard cells 68649, flops 0 unswapped, 13405 scan
   SLVT cells 2406 (3.5%)

On the synthesized netlist (``synth_sta.tcl`` style report of
``build/run03/1_synth.v``) the worst slack went from -339 ps to -104 ps and
the failing endpoints from 1,909 to 78, all of them in the tracker.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - run 02
     - run 03
   * - setup WNS at SS, placed
     - -556.6 ps
     - -274.9 ps
   * - setup TNS at SS, placed
     - -1,087,602 ps
     - -62,726 ps
   * - hold WNS at FF, placed (before the tree)
     - -11.4 ps
     - -12.0 ps
   * - standard cells
     - 67,026
     - 68,649
   * - SLVT share
     - 5.2%
     - 3.5%

The worst placed paths now are the ports' ``s4_lookup`` register from
``s3_page`` (-275 ps rx, -229 ps tx; the range compare in stage 3 crosses
from the port registers to the return side of the crossbar), the tracker's
entry state (-191 ps, the completion-valid and read-room logic feeding every
entry's next state) and the tracker's read queue address (-178 ps). The ring
register decode into ``cfg_rdata`` misses its 1.0 ns crossing bound by 14 ps.
The design is therefore not yet within the issue's 5% of the period (-50 ps).

What is still open in the RTL, with the cause read from the paths: the
tracker's completion pick and free check (-97 ps already at synthesis), the
AXI read ready gated by the core reset feeding the read room and the grant
(-103 ps at synthesis), the 32-bit ``event_head`` incrementer in the
configuration registers, and the port's stage-3 range compare, which should
compare against a registered copy placed beside the return path.

Mutants (``signoff run --only mutants``, about 7 minutes at 8 threads). On
the RTL of 18:05 the draw over all modules caught 21 of 30 (85% needed) and
the control-logic draw passed. The bench then got directed checks for the
survivors: reset values read back after both resets, 240 regions that take
leaves 0 to 239, slow misses on leaves with bit 6 set, short invalidations
from the last group of a region, a partial-region invalidation that must not
refetch the slot, and hits queued behind an answered miss leaving one a cycle.
On the retimed RTL of commit 267c3dc the draw over all modules now catches 27
of 30 and passes, while the control-logic draw, which moved with the retiming,
catches 13 of 20 (14 needed). Its survivors are the crossbar's urgent
tie-break, the tracker's result select, its slot phase, the whole-region
cover flag of entry 14 and the mark-owner test; they stand in
``signoff/pending``.

Extra bench seeds beyond the twelve runs: random seeds 8, 22 and 24 fail the
bench's check that hits queued behind a miss leave in order within their
bound ("queued behind a miss ... left N cycles after the response ahead of
it") since the hit-path retiming. They are listed as a miss in
``signoff/pending``.
