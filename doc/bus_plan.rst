Bus plan
========

The core is 288 um wide and 144 um tall, with the macros in a north and a
south row and the middle band between them. The ports, the translation banks
and the crossbar sit at the east end and the slot cache west of the banks.
The key table stands in the southwest corner, the leaf table in the north row
just east of it, and the AXI pins come down through the gap between the leaf
table and the slot cache (see section Floorplan of the Specification chapter).
Most buses therefore run east and west through the band, and the longest ones
end at the key table. This plan lists every bus that crosses more than 60 um,
with its stations, route, layers and repeaters, and the cycles it adds to a
hit. Only the bank wants, the request and return crossbars, the bank stations,
the tag and the refill path lie on the hit path. Every other bus runs in
cycles that no hit waits for.

Measurements
------------

Bits, lengths, repeaters and layers are those of run 18's final database
(RTL of commit 3ad221c), as ``make check-bus-plan`` reads them; on it all 33
rows pass, with at most 6.2% of a bus's wire outside its layers, against the
check's bound of 10%.
The slacks in the text below were measured on the placed database of run 04
with ideal clocks and are marked as such. The lengths are those of real cell
positions, which differ a lot from the macro columns, since the placer spreads
a unit's registers towards their loads.

A bus is named by its stations, the registers (or macros, or input pins) that
launch it and the registers or macros that capture it. A name is written as in
the RTL hierarchy without bit indices, and ``*`` matches any text. For each bus
we follow the logic from every launching register through buffers and gates to
the capturing station. The bits are the data pins of the capturing station
(flip-flop D pins and SRAM inputs) that the launching station reaches within
one cycle. The length is the Manhattan distance from a launching pin to the
farthest capture pin it reaches, and the repeaters are the buffers and
inverters on the path to that pin. The layers are those that carry at least 5%
of the bus's routed wire, and the next largest where the rest would exceed 7%.
Wire on M1 to M3 no longer than 3 um counts as pin access and is left out.

Layers follow the ASAP7 preferred directions. M2, M4 and M6 run east and
west, M3, M5 and M7 north and south, and M8 and M9 carry only power. Macros
obstruct M1 to M4, so a bus that crosses a macro rises to M5 to M7 there. The
detailed router spreads nearly every long bus over M3 to M6, and M2 keeps
under 7% of every bus's wire, because its tracks are left to pin access
(global-route adjustment 0.45). On run 18's final database 10 buses carry 5%
or more of their wire on M7 (6% to 16%), among them the refill request, which
crosses the slot cache's macros on its way to the key table, and four carry
5% or 6% on M2. Why each of them leaves M3 to M6 was not traced.

Fill to the bank stations reaches 516 capture bits, three per bank station
more than the 492 counted on run 04's netlist; the 24 bits were not traced to
the RTL change that added them. The fill from the AXI input register reaches
221 capture bits. The beat ID stands in the RTL as ``axi.beat_id`` and two
copies, ``axi.beat_id_copy``, which hold the same value, and synthesis merges
the first into the copies, so the row names ``axi.beat_id*``. The bit that
run 14's netlist (220 bits, before the copies) did not have was not traced.

.. list-table::
   :header-rows: 1
   :widths: 12 6 30 20 7 9 7 9

   * - bus
     - bits
     - stations
     - route
     - length (um)
     - layers
     - repeaters
     - hit latency (cycles)
   * - bank wants and grants
     - 12
     - ``rx_req_*``, ``tx_req_*`` to ``xbar.granted``, ``xbar.tie_winner``,
       ``*_port.s1_bank_granted``
     - request pins at the east edge west to the crossbar's arbitration, grant
       back to stage 1
     - 100
     - M3 to M6
     - 1
     - 0 (cycle to t0)
   * - request crossbar
     - 64
     - ``*_port.s1_va`` to ``xbar.bank_index``
     - stage 1 of both ports west along the band to the bank stations
     - 73
     - M3 to M5
     - 0
     - 1 (to t0 + 1)
   * - bank station to SRAM
     - 544
     - ``xbar.bank_index``, ``xbar.bank_wdata``, ``xbar.bank_valid``,
       ``xbar.bank_write`` to ``translation[*].bank.memory``
     - bank stations in the band up the channels to the far-end pins of the
       eight banks
     - 97
     - M3 to M5, M7
     - 1
     - 1 (to t0 + 2)
   * - tag to the banks
     - 128
     - ``*_port.s2_leaf``, ``*_port.s2_page`` to
       ``translation[*].bank.read_tag``
     - stage 2 of both ports to the tag register beside each bank
     - 149
     - M3 to M6
     - 4
     - 0 (with the SRAM address)
   * - return crossbar
     - 324
     - ``translation[*].bank.result_pfn``,
       ``translation[*].bank.result_writable``,
       ``translation[*].bank.result_hit`` to ``*_port.rob.rsp_pa``,
       ``*_port.rob.spare_pa``, ``*_port.rob.rsp_status``,
       ``*_port.rob.spare_status``, ``*_port.rob.memory``
     - bank result registers east to the output registers and the
       reorder-buffer macros
     - 164
     - M3 to M6
     - 4
     - 1 (to t0 + 4)
   * - refill request
     - 77
     - ``*_port.s1_key``, ``*_port.s1_va`` to ``key_table.bank[*].memory``,
       ``slot_cache.way[*].memory``, ``slot_cache.compare_key``,
       ``slot_cache.compare_region``
     - stage 1 west along the band to the slot cache and on to the key table in
       the southwest corner
     - 180
     - M3 to M7
     - 3
     - 1 on a refill
   * - key-table refill station
     - 75
     - ``key_table.bank[*].memory`` to ``key_table.refill_context``
     - key-table read pins to the refill station
     - 244
     - M2 to M6
     - 2
     - 1 on a refill
   * - slot-cache refill result
     - 10
     - ``slot_cache.way[*].memory``, ``slot_cache.compare_key``,
       ``slot_cache.compare_region`` to ``slot_cache.refill_leaf``,
       ``slot_cache.result_live``
     - slot-cache read pins of both rows to the result register in the band
     - 99
     - M3 to M7
     - 0
     - 1 on a refill
   * - refill return
     - 688
     - ``key_table.refill_context``, ``slot_cache.refill_leaf``,
       ``slot_cache.result_valid``, ``slot_cache.result_live`` to
       ``*_port.context_fields``, ``*_port.context_leaf``,
       ``*_port.context_leaf_valid``, ``*_port.context_valid``
     - refill station and slot-cache result to the context caches of both ports
     - 69
     - M3 to M6
     - 2
     - 1 on a refill
   * - fill from the AXI input register
     - 221
     - ``axi.beat_data``, ``axi.beat_id*``, ``axi.beat_last``,
       ``axi.beat_error``, ``axi.beat_valid`` to ``tracker.fill``,
       ``tracker.fill_valid``
     - AXI input register under the north pins down into the tracker
     - 110
     - M3 to M7
     - 0
     - 0
   * - fill to the crossbar
     - 398
     - ``tracker.fill``, ``tracker.fill_valid`` to ``xbar.held_entry``,
       ``xbar.held_group``, ``xbar.held_present``, ``xbar.fill_entry``,
       ``xbar.fill_index``
     - tracker fill register east to the crossbar's held beat and fill register
     - 177
     - M3 to M6
     - 3
     - 0
   * - fill to the bank stations
     - 516
     - ``xbar.held_entry``, ``xbar.fill_entry``, ``xbar.fill_index`` to
       ``xbar.bank_wdata``, ``xbar.bank_index``
     - held beat and fill register to the stations of all eight banks
     - 189
     - M3 to M6
     - 2
     - 0
   * - invalidation range
     - 154
     - ``inval.inval_range`` to ``xbar.range_copy``, ``tracker.covered``
     - engine's range register east to the crossbar's copy, which stage 3 of
       both ports reads (synthesis merges the ports' equal copies into it),
       and to the tracker
     - 56
     - M3 to M5
     - 0
     - 0
   * - purge probes
     - 544
     - ``inval.request_index``, ``inval.request_write``,
       ``inval.request_leaf``, ``inval.request_mask``, ``inval.request_valid``
       to ``xbar.bank_index``, ``xbar.bank_valid``, ``xbar.bank_write``,
       ``xbar.bank_wdata``
     - probe request register to the bank stations
     - 81
     - M3 to M6
     - 3
     - 0
   * - probe results
     - 67
     - ``translation[*].bank.result_leaf``,
       ``translation[*].bank.result_va_high``,
       ``translation[*].bank.result_entry_valid`` to ``inval.queue_count``,
       ``inval.queue_index``, ``inval.queue_mask``
     - bank result registers back to the purge queue
     - 52
     - M3 to M4
     - 2
     - 0
   * - slot-cache purges
     - 89
     - ``inval.job_*``, ``inval.list_leaf``, ``inval.cursor`` to
       ``slot_cache.op_first``, ``slot_cache.op_last``, ``slot_cache.op_key``,
       ``slot_cache.op_set``
     - engine's job registers to the slot cache's operation register
     - 83
     - M3 to M6
     - 1
     - 0
   * - leaf kill
     - 24
     - ``inval.leaf_kill_valid`` to ``*_port.context_valid``,
       ``*_port.context_leaf_valid``, ``*_port.s2_leaf_valid``,
       ``*_port.s3_leaf_valid``, ``*_port.s4_leaf_valid``, ``*_port.s4_lookup``
     - engine to the context caches and stage flags of both ports
     - 42
     - M3 to M5
     - 1
     - 0
   * - key drop
     - 16
     - ``cfg.key_cfg_index``, ``cfg.key_cfg_write``, ``cfg.key_request`` to
       ``*_port.context_valid``, ``*_port.context_leaf_valid``
     - configuration's key write east to the context caches of both ports
     - 150
     - M3 to M6
     - 3
     - 0
   * - used marks
     - 512
     - ``*_port.used_leaf``, ``*_port.used_valid`` to ``inval.used``
     - each port's used register to the used array
     - 86
     - M3 to M5
     - 3
     - 0
   * - miss
     - 190
     - ``*_port.miss``, ``*_port.miss_valid`` to ``tracker.station_*``,
       ``tracker.early_page``, ``tracker.early_region``, ``tracker.same_page``,
       ``tracker.same_region``
     - each port's miss register west to the tracker's station and merge
       compare
     - 109
     - M3 to M7
     - 2
     - 0
   * - answer
     - 640
     - ``tracker.answer``, ``tracker.answer_valid`` to ``*_port.rob.entry``,
       ``*_port.rob.status``, ``*_port.rob.ready``, ``*_port.rob.waiting``,
       ``*_port.rob.hold_mask``
     - tracker's answer register to both reorder buffers
     - 67
     - M2 to M4
     - 1
     - 0
   * - completion
     - 464
     - ``tracker.completion``, ``tracker.completion_valid`` to
       ``*_port.rob.status``, ``*_port.rob.ready``, ``*_port.rob.waiting``,
       ``*_port.rob.hold_mask``, ``*_port.rob.hold_pfn``
     - tracker's completion register east to both reorder buffers
     - 148
     - M3 to M6
     - 4
     - 0
   * - tracker key read
     - 18
     - ``tracker.key_read_index``, ``tracker.key_phase`` to
       ``key_table.bank[*].memory``
     - tracker's key channel west to the key table
     - 155
     - M4 to M6
     - 3
     - 0
   * - key context to the tracker
     - 67
     - ``key_table.bank[*].memory`` to ``tracker.key_top``,
       ``tracker.event_pd``, ``tracker.event_key_tag``
     - key-table read pins north to the tracker's table and event registers
     - 167
     - M2 to M7
     - 1
     - 0
   * - slot-cache operations
     - 47
     - ``tracker.slot_op``, ``tracker.slot_key_index``,
       ``tracker.slot_region``, ``tracker.slot_leaf``, ``tracker.slot_phase``
       to ``slot_cache.op_*``
     - tracker's slot channel east to the slot cache's operation register
     - 76
     - M3 to M6
     - 1
     - 0
   * - leaf-table access
     - 116
     - ``tracker.leaf_write_base``, ``tracker.leaf_write_set``,
       ``tracker.leaf_read_leaf``, ``tracker.leaf_phase``,
       ``tracker.leaf_writing`` to ``leaf_table.bank[*].memory``
     - tracker's leaf channel to the leaf-table pins in the north row
     - 155
     - M3 to M7
     - 7
     - 0
   * - table reads
     - 114
     - ``tracker.queue_address``, ``tracker.queue_entry``,
       ``tracker.queue_group`` to ``axi.skid_*``, ``axi.axi_ar*``
     - tracker's read queue to the AR registers under the north pins
     - 31
     - M3 to M6
     - 1
     - 0
   * - fault events
     - 161
     - ``tracker.event_*`` to ``axi.axi_awaddr``, ``axi.axi_wdata``,
       ``axi.event_busy``
     - tracker's event registers to the AW and W registers under the north pins
     - 76
     - M2 to M6
     - 3
     - 0
   * - ring to configuration
     - 282
     - ``ring.ring_wdata``, ``ring.ring_address``, ``ring.ring_write``,
       ``ring.ring_req`` to ``cfg.*``
     - ring node near the south pins to the configuration registers, which
       spread to their users
     - 187
     - M3 to M7
     - 3
     - 0
   * - configuration read-back
     - 33
     - ``cfg.cfg_rdata``, ``cfg.cfg_ack``, ``cfg.cfg_busy`` to ``ring.*``
     - read data back to the ring node
     - 116
     - M3 to M5, M7
     - 3
     - 0
   * - key-table writes
     - 276
     - ``cfg.key_data``, ``cfg.key_cfg_index``, ``cfg.key_cfg_write``,
       ``cfg.key_request`` to ``key_table.bank[*].memory``
     - configuration's key registers to the key-table pins
     - 160
     - M3 to M6
     - 5
     - 0
   * - key-table read-back
     - 128
     - ``key_table.bank[*].memory`` to ``cfg.key_data``
     - key-table read pins to the key data register
     - 118
     - M2 to M7
     - 0
     - 0
   * - register values
     - 35
     - ``cfg.sweep_period``, ``cfg.idle_limit`` to ``inval.*``,
       ``leaf_table.*``
     - sweep and idle settings to the engine and the leaf table
     - 150
     - M3 to M7
     - 0
     - 0

The probe results, the leaf kill, the used marks and the table reads are
shorter than 60 um on this placement. They stay in the table so that the check
keeps their stations.

Hit path
--------

A hit crosses five buses. The bank wants leave the request pins and reach the
crossbar's grant registers and stage 1 in the cycle before acceptance, 100 um
from the east pins (19 ps of slack on run 04's placement). The request crossbar is the cycle to
t0 + 1 and reaches 73 um from stage 1 to a bank station. In the cycle to
t0 + 2 the station drives the SRAM pins, up to 97 um away at the far end of a
channel, and stage 2 of the port sends the tag to the bank's tag register, up
to 149 um away through four repeaters. The return crossbar is the whole cycle to
t0 + 4. It reaches the output registers of both ports and the reorder
buffers' register files up to 164 um from a bank result register, beyond
the 130 um that the Timing budget section of the Specification chapter allows
for it. Its worst path (bank 5's hit into the rx output register) has 125 ps
of slack on run 04's placement.

A context-cache refill adds the refill request in the stage-1 cycle and two
cycles of return. The request reaches 180 um from stage 1 to the key table
through three repeaters. In the next cycle the key-table read goes to the refill
station and the slot-cache read to its result register. The refill station is
meant to sit beside the key table, but the key-table read still drives 244 um
in its cycle to the farthest of its 75 registers, through two repeaters. In
the last cycle the refill return reaches the context caches, 69 um away.

Other buses
-----------

The fill path has three stations between the AXI input register and the
banks: the tracker's fill register, the crossbar's held beat and fill
register, and the bank station. Each leg is a full cycle of 110 to 189 um,
because the placer spreads the held and fill entries along the whole band.
The invalidation range goes from the engine to the crossbar's copy, 56 um
away, which stage 3 of both ports reads. The key drop from
the configuration reaches the context caches 150 um away.
The miss, completion and used-mark buses cross the band between the tracker
in the west half and the ports in the east half, and the tracker's own
channels reach the key table, the slot cache, the leaf table and the AXI
registers under the north pins.

The ring node sits near the south pins and its registers run on ``ring_clk``.
Its write data reach the configuration registers 187 um away, through the
handshake into ``core_clk``, which holds the data stable for several cycles,
and the read data come back 116 um. The key-table accesses of the
configuration and the register values that it sends to the engine and the
leaf table run up to 160 um.

Check
-----

``make check-bus-plan`` reads the routed database and this table. For every
row it finds the stations by name, counts the capture bits that the launching
station reaches within one cycle, and fails when the count differs from the
bits column, so that a register added or lost on the way shows up. It then
adds up the routed wire of the bus nets per layer. Wire on M1 to M3 up to 3 um
long is pin access and is left out, and the bus fails when more than 10% of
the rest lies on layers outside its row. A station that matches nothing, a
database without routed wire or a row that cannot be read also fails.

The table's figures are taken from run 18's final database, so a pass on
that database shows only that the table is complete and readable; it holds
later layouts to these stations and layers. Against the figures of run 16's
final database, which the table held before, run 18's final database failed
five rows: the request crossbar, the completion, the slot-cache operations,
the table reads and the configuration read-back had 10.0% to 16.2% of their
wire outside those layers.
