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
