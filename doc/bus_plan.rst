Bus plan
========

The core is 286 um wide (run 03), and most of its traffic runs east and west.
The ports sit in a 15 um strip at the east edge with the translation banks
beside them, the AXI pins over the key column in the middle of the north edge,
and the command port, the invalidation engine and the ring node at the west
end. This plan lists every bus longer than 60 um, with its route, layers,
registers at each end and repeaters, and the cycles it adds to a hit. Only the
bank wants, the two crossbars and the refill path lie on the hit path. Every
other bus runs in cycles that no hit waits for.

The lengths are estimates taken from the macro positions of run 03 (the column
table in section Floorplan of the Specification chapter), as the Manhattan
distance from the launching register to the farthest sink, including the
climb up a macro channel to the pins. They have not been measured on the
placed design yet, and the layers below are a plan that no routing has
checked.

Layers follow the ASAP7 preferred directions. M4 and M6 run east and west,
M5 and M7 north and south, and M8 and M9 carry only power. Macros obstruct M1
to M4, and a bus that crosses a macro uses M5 to M7. We plan repeaters at about
one per 75 um of wire, which keeps each segment near 50 ps and its slew far
below the 320 ps limit of the SS library.

.. list-table::
   :header-rows: 1
   :widths: 14 11 19 8 16 14 8 10

   * - bus
     - bits
     - from, to
     - length (um)
     - route, layers
     - registers
     - repeaters per bit
     - hit latency (cycles)
   * - bank wants and grants
     - 2 x 5 out, 2 x 1 back
     - context compare at the east pins to the crossbar's arbitration in
       the band, and the grant back to stage 1
     - 2 x 90
     - M6
     - port pins, stage 1 and crossbar grant registers
     - 1
     - 0 (cycle to t0)
   * - request crossbar
     - 2 x 24 (index, tag)
     - stage 1 of each port to the bank stations of all eight banks
     - 110
     - M4 along the band, M5 into the channels
     - stage 1, bank station
     - 2
     - 1 (cycle to t0 + 1)
   * - bank station to SRAM
     - 8 x (8 index, 64 data, enables)
     - bank station at the channel mouth to the pins at the macro's far end
     - 45
     - M5 up the channel
     - bank station, SRAM
     - 1
     - 1 (cycle to t0 + 2)
   * - return crossbar
     - 8 x 43 (hit per port, PFN, writable)
     - bank result register to stage 4 and the output register of both
       ports
     - 155 (TC0 to tx, TC4 to rx)
     - M7 out of the channels, M6 east
     - bank result register, output register
     - 2
     - 1 (cycle to t0 + 4)
   * - refill request
     - 2 x 27 (key index, region)
     - stage 1 of each port to the key-table banks and the four slot-cache
       macros, through the slot cache's registered grant
     - 220 (tx to SLOT0)
     - M4 west, M5 up and down
     - stage 1, SRAM inputs
     - 3
     - 1 on a refill
   * - refill return
     - 2 x 86 (key fields, leaf, hit)
     - key table outputs and slot-cache compare to the context cache of
       each port
     - 240 (KEY0 to rx)
     - M7 north, M6 east over the slot column
     - SRAM outputs, context cache
     - 3
     - 1 on a refill
   * - fill, north leg
     - 266 (``rdata``, ``rid``, ``rresp``, ``rlast``, valid)
     - AXI input register at the north pins to the tracker's fill register
       in the band
     - 90
     - M5 down, M6 west
     - AXI input register, tracker fill register
     - 1
     - 0
   * - fill to the crossbar
     - 4 x 43 PTE fields, group, leaf, key, high
     - tracker fill register to the crossbar's held beat and fill register
     - 100
     - M6 east
     - tracker fill register, crossbar fill register
     - 1
     - 0
   * - fill to the banks
     - 8 x 58 entry bits, index, enables
     - crossbar fill register to the bank stations of all eight banks
     - 110
     - M6 east, M5 into the channels
     - crossbar fill register, bank station
     - 2
     - 0
   * - invalidation range
     - 2 x 82 (valid, key index, first and last page)
     - engine to the range copies of both ports, the crossbar and the
       tracker
     - 270
     - M6 east over the key table, M7 north and south
     - engine, each unit's copy
     - 4
     - 0
   * - purge probes
     - 40 out, 144 back
     - engine to the crossbar's probe inputs, and the read entries back
     - 180
     - M6, M7
     - engine, bank station, bank result register
     - 3
     - 0
   * - miss
     - 2 x 62 (reorder slot, key index, page, access, leaf, valid)
     - each port's miss register to the tracker's station
     - 200
     - M6 west
     - miss register, tracker station
     - 3
     - 0
   * - answer and completion
     - 2 x 14 and 2 x 49 (slot, entry, status, PFN, writable, valid)
     - tracker to both reorder buffers
     - 200
     - M6 east
     - tracker answer and completion registers, port
     - 3
     - 0
   * - used marks
     - 2 x 10 (leaf, valid)
     - each port to the used array in the engine
     - 250
     - M6 west
     - port used register, used array
     - 3
     - 0
   * - leaf kill and key drop
     - 10 each (index, valid)
     - engine and key table to both context caches, the slot cache and the
       tracker
     - 250
     - M6 east
     - engine, key table, context cache
     - 3
     - 0
   * - key-table access
     - 139 out, 129 back
     - configuration registers to the key table, and the read data back
     - 110
     - M7 north, M6 east
     - configuration registers, SRAM, staging registers
     - 1
     - 0
   * - register values
     - 124 out, 10 back
     - configuration registers to the tracker, the AXI master and the
       engine, and status back
     - 115
     - M7 north, M6 east
     - none
     - 1
     - 0
   * - tracker to AXI master
     - 2 x 60 (read address, ID, length) and 256 (event body)
     - tracker's read queue and event register to the AXI output registers
       at the north pins
     - 90
     - M5 north
     - read queue, AR skid and output registers
     - 1
     - 0

Altogether this is some 4,000 repeaters, or about 400 um2 of cells, which the
repair step adds on top of the synthesized area.

Hit path
--------

A hit crosses three buses. The bank wants leave the port's context compare at
the pins and the grant returns to stage 1 in the cycle before acceptance,
which is why the ports' registers and the crossbar's arbitration sit close to
the east pins. The request crossbar is the cycle to t0 + 1, from stage 1 to the
bank station at the mouth of each bank channel, about 110 um for tx to the
TC0 and TC1 channel. The station then drives the SRAM pins at the far end of
the macro, about 45 um up the channel, in the cycle to t0 + 2. The return
crossbar is the whole cycle to t0 + 4, about 155 um from a bank result
register to the other port's output register, with the 8-to-1 select and the
reorder-buffer bypass.

A context-cache refill adds the refill request (the stage-1 cycle) and the
refill return (the cycle after). The return is the longest bus on any hit
path, about 240 um from the key table's read pins in the south row to the rx
context cache. With the 240 ps SRAM read and the four-way compare it needs
about 600 ps, so it stays in one cycle without a register.

Other buses
-----------

The fill path has three registers between the AXI pins and the banks: the
tracker's fill register, which also feeds the entry's own PTE, the crossbar's
fill register, which holds the first beat of a group until the second, and
the bank station. The invalidation range reaches every copy a cycle after
the engine loads it, which the Specification chapter relies on (section
Invalidation). The miss, answer, completion, used-mark and kill buses cross
the band above the key table between the west and east halves.

The clock is not a bus, but its trunk is also long. It runs about 210 um from
the southwest corner north through the west strip, east through the band and
to the centre of the core, through three large buffers. It has not been built
yet.
