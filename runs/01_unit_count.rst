Run 01: trial synthesis and the tracker size
============================================

We synthesized the complete RTL (commit 3302faf's sources, before the package
change) with ``flow/unit_count.tcl``, which maps to the ASAP7 LVT and RVT
cells at the slow corner with the hierarchy kept, so that every unit is
counted on its own. The run was repeated with ``TRACKER_ENTRIES`` at 16.

.. code-block:: text

   make-equivalent: MTT_RTL="rtl/*.sv" yosys -c flow/unit_count.tcl
   design 81825      (TRACKER_ENTRIES = 32)
   design 64041      (TRACKER_ENTRIES = 16)

.. list-table:: Cells per unit (macros excluded)
   :header-rows: 1

   * - unit
     - plan
     - 32 entries
     - 16 entries
   * - fault tracker
     - 24,000
     - 39,886
     - 22,276
   * - invalidation engine
     - 4,000
     - 6,425
     - 6,430
   * - leaf table (free map, ages)
     - 800
     - 5,150
     - 5,150
   * - AXI master
     - 3,500
     - 2,585
     - 2,610
   * - reorder buffers (2)
     - 5,400
     - 9,614
     - 9,416
   * - request ports (2)
     - 5,000
     - 6,189
     - 6,228
   * - bank crossbar
     - 3,000
     - 5,924
     - 5,972
   * - slot cache
     - 1,500
     - 1,932
     - 1,839
   * - key table
     - 800
     - 598
     - 598
   * - translation banks (8)
     - 3,200
     - 1,344
     - 1,344
   * - ring and configuration
     - 3,500
     - 2,121
     - 2,121
   * - synchronizers
     - 500
     - 37
     - 37
   * - total
     - 55,000
     - 81,825
     - 64,041

The tracker costs about 1,100 cells an entry against the plan's 580. Most of
it is the per-entry invalidation range compare (about 8,600 cells at 32
entries), the two-port merge compare and three 32-way field selects. The leaf
table's 512-bit free map with its search tree and the reorder buffers' status
and tag flip-flops are the other overruns.

Decision: ``TRACKER_ENTRIES`` is 16, the lowest accepted value and the
nearest to the planned 50,000 cells. The design stays about 28% over plan at
16 entries; spreading the tracker's range compare over several cycles is the
next area step (an estimated 3,500 to 5,300 cells at 32 entries, about half
that at 16). Flat synthesis gives about 4% fewer cells than this count.
