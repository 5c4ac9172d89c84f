Bus plan
========

The block is 272 um wide, and most of its traffic runs east and west. The
ports and the translation banks sit at the east end, the AXI pins over the
middle of the north edge, and the command port, the invalidation engine and
the ring node at the west end. This plan lists every bus longer than 60 um,
with its route, layers, pipeline stations and repeaters, and the cycles it
adds to a hit. Only the two crossbars and the refill path lie on the hit path.
Every other bus runs in cycles that no hit waits for.

The lengths are taken from the floorplan drawing of the Specification chapter
(section Floorplan), as the Manhattan distance from the launching register to
the farthest sink, including the climb up a macro channel to the pins. After
placement they are replaced by measured lengths, and after routing the
stations and layers below are compared with the routed design.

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
     - stations
     - repeaters per bit
     - hit latency (cycles)
   * - fill, north leg
     - 266 (``rdata``, ``rid``, ``rresp``, ``rlast``, valid)
     - AXI input register at the north pins to fill station F1 in the middle
       band under the slot column
     - 87
     - M5 down, M6 east
     - AXI input register, F1
     - 1
     - 0
   * - fill to TC0 to TC3
     - 4 x 58 entry bits, index, enables
     - F1 to the data pins of the north banks
     - 119
     - M6 east, M5 up the channels
     - F1, SRAM inputs
     - 1
     - 0
   * - fill to TC4 to TC7
     - 4 x 58 entry bits, index, enables
     - F1 to station F2 at the south side of the band, then to the data pins
       of the south banks
     - 44 + 105
     - M5 and M7 down, M6 east, M5 down the channels
     - F1, F2, SRAM inputs
     - 1
     - 0
   * - PTE and slot to the tracker
     - 100
     - F1 to the tracker
     - 88
     - M6 west
     - F1
     - 1
     - 0
   * - request crossbar
     - 2 x 25 (index, tag, valid)
     - grant register of each port to the SRAM inputs and tag registers of
       all eight banks
     - 150 (tx to TC0)
     - M4 along the band, M5 up and down the channels
     - grant register, SRAM inputs
     - 2
     - 1 (cycle to t0 + 2)
   * - return crossbar
     - 8 x 42 (hit, PFN, writable)
     - result register of each bank to the output register of both ports
     - 130 (TC0 to tx, TC4 to rx)
     - M7 out of the channels, M6 east
     - bank result register, output register
     - 1
     - 1 (cycle to t0 + 4)
   * - refill request
     - 2 x 28 (key index, region, valid)
     - table request register of each port to the key-table banks and the
       four slot-cache macros
     - 200 (tx to SLOT0)
     - M4 west, M5 up and down
     - port register, SRAM inputs
     - 2
     - 1 on a refill
   * - refill return
     - 2 x 138 (key context, leaf, hit)
     - key table and slot-cache compare to the context cache of each port
     - 225 (KEY0 to rx)
     - M7 north, M6 east over the slot column
     - SRAM outputs, context cache
     - 3
     - 1 on a refill
   * - invalidation range
     - 83 (key index, first and last page, valid, which register)
     - engine to the tracker's range register, then to both ports' range
       registers
     - 103 + 195
     - M6 east over the key table, M7 north and south
     - engine, tracker, ports (two stations)
     - 1 + 2
     - 0
   * - purge probes
     - 40 out, 8 back
     - engine to the bank and slot-cache inputs, and the match flags back
     - 110 + 140
     - M6, M7
     - engine, band station at the key column, bank side
     - 1 + 1
     - 0
   * - miss
     - 2 x 62 (reorder slot, key index, page, access, leaf, valid)
     - each port to the tracker
     - 165
     - M6 west
     - one station at the slot column
     - 1 + 1
     - 0
   * - completion
     - 52 (entry, status, PFN, port mask, valid)
     - tracker to both reorder buffers
     - 165
     - M6 east
     - one station at the slot column
     - 1 + 1
     - 0
   * - used marks
     - 2 x 10 (leaf, valid)
     - each port to the used array in the tracker
     - 165
     - M6 west
     - one station, shared with the miss bus
     - 1 + 1
     - 0
   * - key-table access
     - 139 out, 129 back
     - configuration registers to the key table, and the read data back
     - 144
     - M7 north, M6 east
     - one station each way
     - 0 + 0
     - 0
   * - key drop
     - 10 (key index, valid)
     - key table to both context caches
     - 140
     - M6 east
     - key-table side register
     - 1
     - 0
   * - register values
     - 124 out, 10 back
     - configuration registers to the tracker and the engine, and status
       back
     - 115
     - M7 north, M6 east
     - none
     - 1
     - 0
   * - tracker to AXI master
     - 150 (read address, ID, length, event fields)
     - tracker to the AXI output registers at the north pins
     - 75
     - M5 north
     - none
     - 1
     - 0

Altogether this is about 3,500 repeaters, or some 350 um2 of cells, which
the repair step adds on top of the synthesized area.

Hit path
--------

A hit crosses two buses. The request crossbar is the whole cycle to t0 + 2.
Its longest run, from the tx grant register to the address pins of TC0 near
the north edge, is about 150 um, or 50 ps of wire with its two repeaters. The
5-to-1 select at each bank input (two ports, fill, probe, clearing sweep) and
the SRAM setup bring the stage to about 400 ps. The return crossbar is the
whole cycle to t0 + 4, about 130 um from a bank result register to the other
port's output register, and about 400 ps with the 8-to-1 select and the
reorder-buffer bypass.

A context-cache refill adds the refill request (the cycle to t0 + 1) and the
refill return (the cycle to t0 + 2). The return is the longest bus on any hit
path, about 225 um from the key table's read pins at the south edge to the
rx context cache. With the 240 ps SRAM read and the four-way compare it needs
about 550 ps, so it stays in one cycle without a station.

Other buses
-----------

The fill bus has its own stations because its 236 um to TC6 and TC7 would
not fit one cycle after the AXI input register. F1 also collects the two
beats of a PTE group, so that all eight banks are written in one freed cycle.
The invalidation range takes two stations and reaches the ports at A + 3,
which the Specification chapter relies on (section Invalidation). The miss,
completion and used-mark buses each take one station because they cross the
key table's neck between the west and east halves of the band.

The clock is not a bus, but its trunk is also long. It runs about 204 um from
the southwest corner to the centre of the core, 136 um east on M6 and 68 um
north on M7, through large buffers, and costs about 70 ps of the 350 ps
insertion budget.
