Specification
=============

Illkirch-MTT is the memory-key translation engine of a 400 Gb/s RDMA NIC. The
NIC's receive-side write DMA and transmit-side read DMA each give it a memory
key and a virtual address, and it answers with a host physical address and a
status, in request order, at up to one request per cycle on each port. It is
one flat ASAP7 block on a 1.0 GHz core clock, with about 50,000 cells and 18
SRAM macros.

One key covers a process's whole 48-bit virtual space through a sparse
two-level table in host memory. A top-level slot per 1 GB region points to a
leaf table of 4 KB pages. We cache three things on chip: the key contexts, the
map from (key, region) to a leaf context, and the page translations
themselves. A request that finds its page in the translation banks is a hit
and returns in a fixed number of cycles. Anything else is a miss and goes to
the fault tracker, which reads the host tables over an AXI4 master, allocates
leaf contexts, and posts fault events for the driver when a page is missing.
The driver invalidates ranges through the command port, and an idle sweep
gives back leaf contexts that nobody uses. The Interface chapter specifies
everything seen at the pins and the registers. This chapter says how the
block does it, and where it is placed, clocked and powered.

Units and memories
------------------

Cell counts are the planning estimates at ``TRACKER_ENTRIES`` = 32. The
SystemVerilog package ``mtt_pkg`` holds the parameter and the field widths.

.. list-table::
   :header-rows: 1
   :widths: 18 18 40 14 10

   * - unit
     - module
     - job
     - macros
     - cells
   * - request ports (2)
     - ``mtt_port``
     - input register, context cache, context-miss prediction, bank
       request, rights and bounds check, physical address, output register
     -
     - 2 x 2,500
   * - translation banks
     - ``mtt_tc_bank`` x 8
     - one direct-mapped 256-entry bank each, interleaved by ``va[14:12]``,
       tag compare beside the macro
     - 8 x 256x64
     - 8 x 400
   * - bank crossbar
     - ``mtt_xbar``
     - both ports, fills and purge probes onto the eight banks, and the
       return path to both ports
     -
     - 3,000
   * - key context table
     - ``mtt_key_table``
     - 512 key contexts in two banks by ``key[0]``
     - 2 x 256x128
     - 800
   * - slot cache
     - ``mtt_slot_cache``
     - 4-way set associative, one way per macro, 256 sets, maps (key,
       region) to a leaf context
     - 4 x 256x64
     - 1,500
   * - leaf context table
     - ``mtt_leaf_table``
     - 512 leaf contexts in two banks by leaf index bit 0
     - 2 x 256x64
     - 800
   * - fault tracker
     - ``mtt_tracker``
     - ``TRACKER_ENTRIES`` entries, miss merge, slot and PTE fetches, leaf
       allocation and free map, fills, fault events, used array
     -
     - 24,000
   * - AXI master
     - ``mtt_axi``
     - read channels for table fetches, write channels for fault events,
       fill bus
     -
     - 3,500
   * - reorder buffers
     - ``mtt_rob`` x 2
     - 32 responses a port in request order
     - 2 x 32x46
     - 2 x 2,700
   * - invalidation engine
     - ``mtt_inval``
     - command decode, range invalidations, purges, idle sweep, completions
     -
     - 4,000
   * - configuration
     - ``mtt_ring``, ``mtt_cfg``
     - ring node on ``ring_clk``, handshake into ``core_clk``, registers
     -
     - 3,500
   * - wrappers
     - ``mtt_sram_256x64``, ``mtt_sram_256x128``, ``mtt_regfile_32x46``,
       ``mtt_clock_gate``, ``mtt_sync``, ``mtt_reset_sync``
     - macros, clock gates, synchronizers
     -
     - 500

The total is about 55,000 cells before scan and hold repair, which is why
``TRACKER_ENTRIES`` is the area lever (see `Sizing`_).

The macros are the ASAP7 ``fakeram_256x64``, ``fakeram_256x128`` and
``fakeregfile_32x46``. Each is single ported for reads and writes except the
register file, which has one read and one write port. Read data is valid in
the cycle after the edge that samples the address, and only in that cycle.

The tables hold these entries.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - table
     - index
     - entry
   * - translation bank ``va[14:12]``
     - ``va[22:15]``
     - valid, leaf index (9 bits), ``va[29:23]`` (7 bits), PFN (40 bits),
       writable, 58 bits in all
   * - slot cache way 0 to 3
     - ``key[7:0] ^ va[37:30]``
     - valid, pending, key index (9 bits), region ``va[47:30]`` (18 bits),
       leaf index (9 bits)
   * - leaf context table
     - leaf index
     - host table base (PA bits 51 to 12, 40 bits), generation (16 bits),
       idle age (8 bits), exactly 64 bits
   * - key context table
     - ``key[8:0]``
     - the 128-bit key context of the Interface chapter
   * - reorder buffer
     - slot 0 to 31
     - PFN and status (43 bits) in the macro, and tag, ``va[11:0]`` and the
       waiting tracker index in flip-flops beside it

A bank entry carries no generation. Translations are therefore removed only by
a purge, never by a generation mismatch at lookup. The leaf index stands for
(key, region), and a lookup needs it before the bank compare. Each
port keeps a small context cache of flip-flops for that, with recent key
contexts and recent (key, region) to leaf pairs. The key table and the slot
cache are read only when the context cache misses, and both ports can hit in
the same cycle.

The free map (512 bits), the used array (512 bits) and the tracker entries are
flip-flops. A leaf is allocated at the lowest free index.

Hit pipeline
------------

Each port accepts one request per cycle. We count in clock edges. A request is
accepted at edge t0 (valid and ready high), and its latency is n when its
``rsp_valid`` is first sampled high at edge t0 + n. The table follows one hit
with nothing in its way.

.. list-table::
   :header-rows: 1
   :widths: 10 30 45 15

   * - edge
     - register loaded
     - work in the cycle before the edge
     - share of the bound
   * - t0
     - input register beside the east pins
     - pins to the register, context-miss prediction from the pins
     - 0 (input budget)
   * - t0 + 1
     - grant register of the port
     - context-cache compare, bank arbitration and grant, rights and
       bounds check from the context fields starts
     - 1
   * - t0 + 2
     - SRAM inputs of the bank, tag register beside it
     - request crossbar
     - 1
   * - t0 + 3
     - bank result register
     - SRAM read, 16-bit tag compare (leaf index and ``va[29:23]``)
     - 1
   * - t0 + 4
     - output register (``rsp_valid``, ``pa``, ``status``, ``tag``)
     - return crossbar, invalidation range compare, status merge, reorder
       buffer bypass
     - 1
   * - t0 + 5
     - requester's register
     - output register to the pins
     - 1

A hit with nothing in its way therefore has a latency of 5. The checks of the
Interface chapter (key, bounds, rights, page writable) finish by the output
register, and an error found by them leaves at the same edge as a hit would.
The reorder buffer is bypassed whenever no older response of the port is
waiting.

Hit latency bound
^^^^^^^^^^^^^^^^^

A hit may be delayed by a context-cache refill and by lost arbitrations. The
bound of 10 is built from these parts.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - part
     - cycles
   * - hit pipeline
     - 5
   * - context-cache refill (key table and slot cache read, compare, refill)
     - 2
   * - one lost arbitration at the key table or slot cache
     - 1
   * - one lost arbitration at a translation bank
     - 1
   * - spare
     - 1
   * - bound
     - 10

Three rules keep every hit inside these parts.

1. The port predicts a context-cache miss from the request pins, before the
   input register. A request predicted to miss is accepted, and the port's
   ``req_ready`` is low from the next edge until its refill has been written.
   A port therefore has at most one refill in flight, and nothing behind it.
   A context-cache entry is dropped only in a cycle in which neither port
   accepts a request. The prediction and the compare at t0 + 1 therefore
   agree.
2. The two ports alternate priority at each shared macro (each key-table bank,
   the slot cache and each translation bank). After a port loses at a macro it
   has priority there for the next request. An accepted request thus loses at
   most once at each. A port's pipeline stalls as a whole behind a request that
   lost, which keeps its responses in order, and the port lowers ``req_ready``
   for one cycle after each loss so that a same-bank stream on both ports
   settles at one request every other cycle per port.
3. Fills, purge probes, slot-cache installs and key-table accesses from the
   ring never take a macro cycle that an accepted request wants. Such an
   access lowers ``req_ready`` on both ports (a registered drop) to free a
   cycle, and keeps it low until it has had its cycle.

A request held one cycle behind an older loser of its own port and then
losing its own bank arbitration reaches 5 + 1 + 1 = 7. This happens only to a
request without a refill, because nothing is accepted behind a refill. The
worst refill case is 5 + 2 + 1 + 1 = 9, and the spare cycle is left for the
register stages that placement may still ask for.

The bound applies to every request whose status is decided without the fault
tracker (a hit, or an error found by the checks), after at most one refill,
except a request that meets one of these conditions.

* An older request of the same port, still without its response handshake at
  t0, went to the fault tracker.
* At some edge after t0 and before the request's own response handshake, its
  port's ``rsp_valid`` was high and ``rsp_ready`` was low.
* Its key index and page fall in the range of an invalidation that is active
  (accepted and not yet completed) at some edge from t0 to its response.

The testbench checks the bound on each hit that none of these exempts,
including same-bank streams on both ports, simultaneous context-cache misses
with equal and different ``key[0]``, and fills and ring writes during hits.
It tells hits from misses at the port's miss request to the tracker.

Context-cache refill
^^^^^^^^^^^^^^^^^^^^

A request predicted to miss also starts its table request at t0. In the cycle
to t0 + 1 the request crosses to the key-table bank of its ``key[0]`` and to
all four slot-cache macros, and wins or loses the arbitration there. In the
cycle to t0 + 2 the macros are read, the key tag and the four slot ways are
compared, and the result is written into the port's context cache with a
bypass to the grant stage. The request then runs the hit pipeline from the
grant stage, and a refilled hit responds at t0 + 7 when nothing else delays
it. A key context that is not valid gives KEY_ERROR, and a slot-cache miss
makes the request a translation miss.

Miss path
---------

A request whose translation is not in the banks, or that falls in an active
invalidation, is a translation miss. The port sends it to the tracker over
the miss bus with its reorder-buffer slot, key index, page, access and,
when it is known, the leaf index. Its response waits in the reorder buffer
under the tracker index, and later requests of the port queue behind it in
order.

The tracker compares every incoming miss with all entries and, in the same
cycle, with the other port's incoming miss. The outcomes are these.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - tracker action
   * - an entry tracks the same key index and page, and is fetching
     - the miss merges into that entry
   * - an entry holds a page fault on the page, or a region fault on its
       region of the same key
     - FAULT at once, no new event
   * - both ports miss on the same page in one cycle, and no entry tracks it
     - one entry takes both
   * - no free entry
     - RETRY at once
   * - otherwise
     - a new entry, lowest free index

Entries are per page. A miss to another page of a group that is being fetched
takes its own entry and issues its own read. The AXI ID of every read is the
entry index.

When the leaf is known, the entry reads the leaf context (host table base and
generation) and fetches the aligned 64-byte group of eight PTEs, as two
32-byte beats (``arlen`` 1). When the slot cache missed, the entry first
allocates the region as described in `Leaf allocation`_. The PTE of the
waiting page decides their answer: FAULT if it is not present, ACCESS_ERROR
for a write to a page that is not writable, and OK otherwise. A read response
other than OKAY answers BUS_ERROR and writes nothing. The present PTEs of the
group are written into the eight banks at once, each bank at index
``va[22:15]`` of the group, in one freed cycle after both beats have arrived.
A fill is written only under rule F1 of `Race rules`_. The entry is free once
its waiting requests are answered and its fill is written or dropped.

Fault events
^^^^^^^^^^^^

A page or slot that is not present makes its entry post one fault event in the
format of the Interface chapter and hold. A held entry answers later requests
to its page (or, for a region fault, to its region) with FAULT at once, posts
nothing more, and stays until a matching resume command or an overlapping
invalidation frees it. The AXI master sends one event write at a time (one
AW and one 32-byte W beat) and counts ``event_head`` up when its write
response arrives. The next event's address is then computed from an exact
count. An event waits while the queue is full. Because a miss with no
free entry or leaf is answered RETRY, no port ever waits on the driver.

Leaf allocation
^^^^^^^^^^^^^^^

A slot-cache miss needs a leaf context and a slot-cache way. The entry first
looks for a pending way of the same key index and region in the set, and if one
exists it waits for that allocation instead of starting another. Otherwise it
reserves the lowest free leaf and the lowest free way, and marks the way
pending with its key index, region and leaf. If no leaf is free the miss is
answered RETRY. If all four ways of the set are valid or pending, the miss is
answered RETRY and the set-full reclaim below starts.

The entry then reads the slot (a single 32-byte beat). A slot that is not
present gives back the leaf and the way and posts a region fault. A slot read
that returns an error gives them back and answers BUS_ERROR. A present
slot writes the leaf context (host table base, a new generation, idle age
zero), sets the leaf's used bit and turns the way from pending to valid. The
PTE fetch follows.

Every allocated leaf is named by exactly one valid or pending slot-cache way,
and a free leaf by none. The slot cache is therefore the only map from
(key, region) to leaf, and context-cache entries are copies of it.

Set-full reclaim
^^^^^^^^^^^^^^^^

The slot cache has one round-robin victim pointer over ways 0 to 3, advanced
after each set-full reclaim. When a miss finds its set full, the victim is the
way the pointer names, or the next valid (not pending) way after it. Its leaf
is reclaimed by the purge-by-leaf path of `Idle sweep`_, which frees the leaf
and the way. A later retry of the request then finds a free way. One set-full
reclaim waits or runs at a time. A full-set miss while one is queued, or when
all four ways are pending, is answered RETRY with nothing queued.

Invalidation
------------

An invalidation names a key index k and an inclusive page range f to l
(``va[47:12]``). It is active from the edge A at which the command port accepts
it to its completion pulse. The engine handles one at a time, and a second one
waits in the command register with ``cmd_ready`` low. A waiting invalidation is
already active and is compared like the running one, which is why the ports and
the tracker hold two range registers. Resume commands are accepted and
completed while an invalidation runs.

The range travels west to east by two broadcast stations. It is loaded into the
tracker's range register at A + 2 (the edge T at which it has reached the
tracker) and into both ports' range registers at A + 3. A port applies the
range in the return cycle of each request (the cycle ending at t0 + 4). A
request accepted at A or later is therefore always compared. The invalidation
then runs in this order.

1. At T, tracker entries are marked as rule I2 says, and held faults in the
   range are freed.
2. The engine waits until the fill stations are empty.
3. Slot pass. For a range of up to 64 page groups (which spans at most two
   regions) the engine looks up the set of each region. For a longer range it
   reads all 256 sets. Every valid way of key k whose region overlaps the
   range gets its leaf marked for the bank pass and its generation advanced.
   A region that lies wholly in the range also loses its way and its
   context-cache entries in both ports, and its leaf is marked to be freed.
   A partly covered region keeps its way and leaf.
4. Bank pass. For up to 64 groups, one probe per group reads index
   ``va[22:15]`` of all eight banks and clears the entries of the region's
   leaf whose page lies in the range. For a longer range the engine probes all
   256 indices and clears every entry of a marked leaf whose page lies in the
   range.
5. Tracker entries on the leaves marked to be freed are made stale, and
   then those leaves are freed.
6. The engine counts the requests that each port has accepted and not yet
   answered at the end of the bank pass, and pulses ``cmd_done_valid`` when
   every one of them has had its response handshake. A port whose
   ``rsp_ready`` stays low therefore also holds the completion.

A probe takes one freed cycle to read the eight banks and one more only when
it clears an entry. The engine uses at most one freed cycle in two, and each
port keeps at least half its request rate during a 256-index sweep.

The driver must invalidate the whole page range of a region (2\ :sup:`18`
pages) when it changes that region's slot, because only a wholly covered
region loses its slot-cache way. For the same reason, a translation miss in a
region that lies wholly in an active invalidation does not trust the cached
leaf. Its entry reads the slot again and then the PTE group from the fresh
``leaf_base``, answers from those reads, and allocates nothing. Its fill is
dropped by rule F1.

Idle sweep
----------

Every hit sets its leaf's bit in the used array, and an allocation sets it
too. Every ``sweep_period`` core cycles the engine makes one pass over the
allocated leaves in index order. A leaf whose used bit is set gets age zero,
any other has its age counted up (saturating at 255), and the used bit is
cleared. A leaf whose age reaches ``idle_limit`` (zero acts as one) is
reclaimed. A ``sweep_period`` of zero stops the passes. A pass waits while the
engine is busy with an invalidation or a reclaim.

A reclaim purges by leaf index. It removes the leaf's slot-cache way and its
entries in both context caches, probes all 256 bank indices and clears every
entry of the leaf, makes tracker entries on the leaf stale, advances the
leaf's generation and frees it. A later request to the region misses, reads
the slot again and allocates a new leaf. Set-full reclaims use the same path.

Race rules
----------

These rules hold at all times. The models of the Protocol chapter check
them, and the testbench checks their results at the ports against the
reference model.

F1
   A fill writes a bank entry only if, at the bank write, its tracker entry is
   not stale, its leaf's generation equals the value read when the PTE read was
   issued, and its group overlaps no active invalidation.
F2
   A fill answers its waiting requests from its data when its read is not
   stale, even when F1 drops the write.
I1
   From the edge A at which an invalidation is accepted to its completion, a
   request of key index k whose page lies in f to l is a translation miss if
   it is accepted at A or later, and may be one if it is in a port pipeline
   at A.
I2
   At T, an entry is stale for the invalidation if its AXI read was issued
   before T and either its PTE group (pages 8g to 8g + 7 of key k) overlaps
   the range or the region it is allocating overlaps it. A stale read's data
   answers nothing and writes nothing, and once it has arrived the entry
   issues the read once more. An ID thus has at most one read outstanding.
   The new read is not stale for that invalidation. No miss is held for
   ever, and every invalidation completes.
I3
   The purge starts only after the fill stations are empty, and the
   completion follows the purge and the drain of step 6.
I4
   While an invalidation is active, a miss in a region that lies wholly in
   its range reads the slot again and takes the PTE from the fresh
   ``leaf_base``, never from the leaf context.
L1
   A leaf is named by exactly one valid or pending slot-cache way, or it is
   free. A leaf is freed only by a reclaim, by a whole-region invalidation,
   or by an allocation whose slot read found no slot or failed, and its
   generation advances when it is freed.
L2
   A reclaim or a whole-region invalidation makes every tracker entry on the
   leaf stale before the leaf is freed, and the leaf is allocated again only
   after the bank pass has cleared it.
S1
   A leaf that has a hit in every sweep interval is never reclaimed by the
   sweep. A leaf with no hit and no allocation for ``idle_limit`` consecutive
   passes is reclaimed at the last of them, or as soon as the engine is free.
M1
   Two misses to one page, from one port or both, in the same cycle or not,
   take one tracker entry and cause one fetch and at most one event while
   that entry lives.

Resets
------

Each domain has its own asynchronous, active-low reset pin, and no
flip-flop uses an asynchronous clear. Each reset passes through two ordinary
flip-flops (``mtt_reset_sync``) in the domain where it is used, for assertion
as well as release, and every other flip-flop takes the synchronizer's output
as a synchronous reset. A reset edge therefore cannot
land in the middle of a register update, a configuration write cannot be
half applied, and each flip-flop can become a scan flip-flop. The clocks must
run while a reset is low, at least four cycles of each clock.

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 35

   * - synchronizer
     - input
     - clock
     - used for
   * - ``core_reset``
     - ``core_rst_n``
     - ``core_clk``
     - everything on ``core_clk`` that a core reset alone clears
   * - ``core_ring_reset``
     - ``ring_rst_n``
     - ``core_clk``
     - with ``core_reset``, the full reset of the kept state
   * - ``ring_reset``
     - ``ring_rst_n``
     - ``ring_clk``
     - the ring node
   * - ``ring_core_reset``
     - ``core_rst_n``
     - ``ring_clk``
     - lets the ring node answer busy while the core is in reset

The full reset is ``core_reset`` and ``core_ring_reset`` both asserted. It
clears the registers, ``event_head``, the ring handshake on the core side and
the AXI master's output registers and counts, and it makes the clearing sweep
also clear the key table.

A core reset alone lowers ``rx_req_ready``, ``tx_req_ready`` and ``cmd_ready``
from the second ``core_clk`` edge after the pin falls. The pipelines, context
caches, tracker, reorder buffers, free map and used array are cleared, and
accepted requests and commands are dropped without a response. ``rx_rsp_valid``
and ``tx_rsp_valid`` fall, and ``cmd_done_valid`` stays low. After release a
clearing sweep of 256 cycles writes every index of the translation banks, the
slot cache and the leaf table, and the ready signals stay low until it ends.
The key table, the registers and the AXI master's transfer state are kept. The
AR, AW and W output registers, the outstanding read and write counts and the
open-write flag reset only with the full reset. A transfer offered when the
core reset asserts stays offered and unchanged until it is accepted, and it is
counted. R and B beats are discarded until the counts reach zero. A W beat
whose AW was accepted but which had not been offered is sent with ``wstrb``
zero. No new AR or AW is offered before the counts reach zero. An event write
whose response is discarded this way is not counted in ``event_head``, and the
driver does not read it. ``axi_rready`` and ``axi_bready`` stay high through a
core reset alone, because the counts behind them are not in reset, and are low
only during the full reset. A ring transfer already handed to the core is
completed, and a key-table access in it waits for the end of the clearing
sweep.

A ring reset alone resets the ring node. A packet in progress is lost, and
``ring_out_valid`` is low during the reset. The core side of the handshake
keeps its state. A register write that reached the core is applied whole and
acknowledged into a ring node that no longer waits for it. After release
the node starts a new transfer only once the synchronized acknowledge is low.

Clocks and crossings
--------------------

``core_clk`` (1.0 GHz) clocks everything except the ring node. ``ring_clk``
(200 MHz, asynchronous to ``core_clk``) clocks the ring node and its side of
the handshake. Configuration is the only data that crosses. The ring node
holds one transfer (operation, address and data) in a register without reset,
raises a request, and the core side samples the data after the request has
passed a two-flop ``mtt_sync``. The core answers by an acknowledge through
another ``mtt_sync``, with read data held until the request falls. The
request and acknowledge then return to zero in the same way (four phases).
Apart from the reset synchronizers, the only other crossing is
``clear_busy``, a level synchronized into ``ring_clk``.

The held data is stable for at least two cycles of the receiving clock before
it is sampled. The constraints therefore set a data-path-only maximum delay of
one core period (1.0 ns) on the crossing paths, with that reason written
beside it, and no other exception.

``core_clk`` enters at the southwest corner, where the NIC's clock spine ends.
That corner is farthest from the east end, where the ports and the banks they
serve sit. A pre-placed trunk of large buffers carries the clock about 204 um
(136 um east on M6, 68 um north on M7) to the centre of the core, and the
tree is built from there. The budget is 350 ps of insertion delay, about 70 ps
in the trunk and 260 to 280 ps in the tree, and 80 ps of skew at SS. Clock
gates are ICG cells behind ``mtt_clock_gate``, placed near their registers so
that gated and free branches balance, and the SRAM clock pins hang on the
register tree. ``ring_clk`` enters on the south edge near the ring pins and
feeds only the ring node.

Test
----

The design has full scan. The scan ports stand in the RTL with their outputs
tied low, and the flow swaps every flip-flop for its scan twin after the
floorplan and stitches the chains by location after global placement. There
are nine chains, eight on ``core_clk`` (``scan_in[7:0]``, ``scan_out[7:0]``)
and one on ``ring_clk`` (``scan_in[8]``, ``scan_out[8]``), and no chain ends
on the first stage of a synchronizer. In the shift mode both clocks run at
100 MHz with ``scan_en`` and ``test_mode`` high. ``test_mode`` forces every
clock gate open through the ICG's SE pin, and all scan flip-flops shift. The
macros are not in the chains.

Floorplan
---------

The core is a rectangle twice as wide as tall at 54% utilization, counting
cells and macros over the core area. The macros add up as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 15 25 30

   * - macro
     - count
     - size (um)
     - area (um2)
   * - ``fakeram_256x64``
     - 14
     - 16.72 x 42.0
     - 14 x 702.24 = 9,831.4
   * - ``fakeram_256x128``
     - 2
     - 16.72 x 84.0
     - 2 x 1,404.48 = 2,809.0
   * - ``fakeregfile_32x46``
     - 2
     - 6.08 x 16.8
     - 2 x 102.14 = 204.3
   * - total
     - 18
     -
     - 12,844.6

With about 7,000 um2 of cells (50,000 cells at 0.14 um2) the core is
(12,845 + 7,000) / 0.54 = 36,750 um2. A rectangle of twice its height then has
a height of sqrt(36,750 / 2) = 135.6 um. On the ASAP7 grid (0.27 um rows,
0.054 um sites) we take 504 rows. The core is then 272.16 x 136.08 um and
the utilization 53.6%. These figures are the planning estimate. The floorplan
script derives the outline from the synthesized cell area by the same
formula, and the first synthesis sets the exact figure.

The drawing shows the core with north up, not to scale. The macro rows are
42 um tall. The key table is 84 um and reaches up into the middle band under
the AXI master.

::

                  north: AXI4 pins over the leaf, AXI and slot columns
   +--------+-----------+-----------+-----------+-----------+-----------+---+
   | cmd,   |LEAF0 LEAF1| AXI       |SLOT0 SLOT1| TC0   TC1 | TC2   TC3 |ROB|
   | inval  |           | master    |           |           |           |rx |
   | engine +-----------+-----------+-----------+-----------+-----------+---+
   |        |  fault    | KEY0 KEY1 |  fill stations,           rx port     |  east: rx
   |        |  tracker  |           |  crossbar                 tx port     |  east: tx
   | ring,  |           |           +-----------+-----------+-----------+---+
   | config |           |           |SLOT2 SLOT3| TC4   TC5 | TC6   TC7 |ROB|
   | clock  |           |           |           |           |           |tx |
   | trunk  |           |           |           |           |           |   |
   +clk-----+-----------+-----------+-----------+-----------+-----------+---+
      south: ring, reset, scan and ring_clk pins, core_clk at the corner

Macros sit flush with the north and south core edges in R0 or MY, and none is
rotated. Their signal pins are on M4 along one long edge (the west edge in
R0). Each pair is mirrored (MY on the west, R0 on the east) to face one
shared channel. The channel is 10 um wide, a 2 um halo on each macro and 6 um
of rows for the bank's compare logic and the hold buffers on the SRAM inputs.
Macros obstruct only M1 to M4, and M5 to M7 route over them.

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - column
     - x (um)
     - north row
     - south row
   * - west strip
     - 0 to 44.9
     - command port, invalidation engine
     - ring node, configuration, clock trunk
   * - leaf
     - 44.9 to 88.3
     - LEAF0 (MY), LEAF1 (R0)
     - tracker rows
   * - AXI and key
     - 88.3 to 131.8
     - AXI master rows, no macro
     - KEY0 (MY), KEY1 (R0), 84 um tall
   * - slot
     - 131.8 to 175.2
     - SLOT0 (MY), SLOT1 (R0)
     - SLOT2 (MY), SLOT3 (R0)
   * - banks A
     - 175.2 to 218.6
     - TC0 (MY), TC1 (R0)
     - TC4 (MY), TC5 (R0)
   * - banks B
     - 218.6 to 262.1
     - TC2 (MY), TC3 (R0)
     - TC6 (MY), TC7 (R0)
   * - reorder buffers
     - 262.1 to 272.2
     - ROBrx
     - ROBtx

Each paired column is 2 x 16.72 + 10 = 43.44 um wide, and the reorder buffer
column 6.08 + 4 = 10.08 um. Five paired columns and the reorder buffers take
227.3 um of the 272.2 um width, which leaves the 44.9 um west strip for about
7,500 cells of command, invalidation, ring and configuration logic (about
1,050 um2 in 6,100 um2).

The middle band between the rows is 136.08 - 2 x 42 = 52.1 um tall and holds
the port pipelines, the crossbar, the fill stations and most of the tracker.
Above the key table the AXI gap leaves the same 52.1 um, and no north-row macro
closes the band there. The band continues past the key table in a 10 um neck
(84 to 94 um above the south edge), and the buses between the west and east
halves cross over the key table on M6. The translation banks sit at the east
end, next to the ports. The slot cache and the key table are next to them for
the refill path. The leaf table, the command port and the engine are at the
west end. Rows beside macros keep their tap cells, and the channels get soft
blockages so that placement leaves room for the compare logic and the buffers.

Note that a north-row macro, in R0 or MY, has its address and control pins near
its north end, about 40 um from the middle band. The request crossbar climbs
the channel for them, which the bus plan counts.

Pins
^^^^

.. list-table::
   :header-rows: 1
   :widths: 14 40 12 34

   * - edge
     - signals
     - pins
     - placement
   * - north
     - ``axi_*``
     - 708
     - over the leaf, AXI and slot columns (x = 45 to 175), M5 and M7
   * - east
     - ``rx_req_*``, ``rx_rsp_*``
     - 182
     - north half, M4 and M6
   * - east
     - ``tx_req_*``, ``tx_rsp_*``
     - 182
     - south half, M4 and M6
   * - west
     - ``cmd_*``
     - 139
     - middle of the edge, M4 and M6
   * - south
     - ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``core_rst_n``,
       ``ring_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 89
     - west strip and leaf column, M5 and M7
   * - southwest corner
     - ``core_clk``
     - 1
     - west end of the south edge

Each port's input and output registers are placed beside its pins, because
the port budgets leave little time inside the block (see `Timing budget`_).

Power plan
----------

The supplies are VDD and VSS. The cell rows have followpin rails on M1 and M2.
Straps on M5 (vertical) and M6 (horizontal) tie the rails together and run
over the macros, where vias join the macros' M4 power pins. A mesh on M8 and
M9 carries the current across the block. The block pins are the M9 stripes
over their full length, and the chip grid can land on them anywhere. Signals
never use M8 or M9.

The static drop is at most 2% per rail. At the typical supply of 0.70 V,
where the power check runs, that is 14 mV on VDD and 14 mV on VSS, measured
from the M9 pins.

.. list-table::
   :header-rows: 1
   :widths: 35 15 20 30

   * - macro
     - count
     - estimate each
     - total
   * - ``fakeram_256x64``
     - 14
     - 1.5 mW
     - 21.0 mW
   * - ``fakeregfile_32x46``
     - 2
     - 1.5 mW
     - 3.0 mW
   * - ``fakeram_256x128``
     - 2
     - 3.0 mW
     - 6.0 mW
   * - all macros
     - 18
     -
     - 30.0 mW (42.9 mA at 0.70 V)

These are full-rate estimates. The east end (eight banks, four slot-cache
macros, both reorder buffers) draws 21 mW of the 30 mW, so we keep the mesh
pitch uniform up to the east edge. Cell power comes from the workload run's
activity.

Timing budget
-------------

All figures are at SS, 0.63 V, 100 C with OCV, and hold is also checked at FF.
The ASAP7 SRAM models have only a typical view (25 C, 0.70 V), so we derate
their 218 ps clock-to-output by 10% to 240 ps and keep their 50 ps setup and
hold. Every figure that goes through a macro is therefore an estimate.

A core cycle of 1,000 ps leaves 970 ps after the 30 ps setup uncertainty.
Taking off up to 80 ps of skew and about 50 ps of OCV on the clock and data
paths (5% of each), a register-to-register stage has about 840 ps for logic,
wire and setup.

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - stage
     - contents
     - estimate (ps)
   * - grant (to t0 + 1)
     - context-cache compare, 2-way arbitration, grant
     - 350
   * - request crossbar (to t0 + 2)
     - up to 150 um with repeaters, 5-to-1 bank input select, SRAM setup
     - 400
   * - bank read (to t0 + 3)
     - SRAM 240, 16-bit compare, valid and writable, register setup
     - 450
   * - return crossbar (to t0 + 4)
     - up to 130 um, 8-to-1 select, range compare result, bypass
     - 400
   * - refill request
     - up to 200 um to the key table and slot cache, arbitration, setup
     - 400
   * - refill return
     - SRAM 240, four-way compare, up to 225 um back to the port
     - 550

Wire delay with repeaters is about 0.33 ps/um on M6 and M7. The longest
crossbar hop thus costs about 50 ps of wire. Every stage keeps at least 290 ps
of the 840 ps, which covers the scan multiplexer and the placement's detours.

The port budgets count the external delay from the mean clock arrival at the
block's registers. The registers of each port are placed beside its pins.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - port
     - external delay (ps)
     - left inside (ps)
     - inside the block
   * - ``rx_*``, ``tx_*``
     - 400
     - 570
     - context-miss prediction before the input register
   * - ``axi_*``
     - 550
     - 420
     - input and output registers at the north pins
   * - ``cmd_*``
     - 450
     - 520
     - command register at the west pins
   * - ``ring_*`` (5 ns period)
     - 2,000
     - 2,970
     - ring node registers at the south pins

``req_ready`` is driven straight from a register, and no path runs from an
input pin to an output pin. The SRAMs need 50 ps of hold, and their 1,428
address, data and enable inputs get hold buffers where the launching register
is close. These buffers are counted in the area budget. Synthesis
maps to LVT and RVT cells, and repair may use SLVT up to 35% of the cells.

Sizing
------

The tracker is the largest unit, about 580 cells an entry plus 5,000 shared,
and ``TRACKER_ENTRIES`` is the area lever. It is planned at 32 and accepted
from 16 to 48. The number of misses in flight, and so the fault rate the block
absorbs without RETRY, scales with it. After trial synthesis the parameter is
set within that range to bring the block nearest 50,000 cells. The value in
use is set in the run record.
