Specification
=============

Illkirch-MTT is the memory-key translation engine of a 400 Gb/s RDMA NIC. The
NIC's receive-side write DMA and transmit-side read DMA each give it a memory
key and a virtual address, and it answers with a host physical address and a
status, in request order, at up to one request per cycle on each port. It is
one flat ASAP7 block on a 1.0 GHz core clock with 18 SRAM macros.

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

The SystemVerilog package ``mtt_pkg`` holds the parameters and the field
widths. ``TRACKER_ENTRIES`` is 16 (see `Sizing`_). The cell counts are those of
run 01, a per-unit synthesis at 16 tracker entries of the RTL as it stood
then. The whole design synthesized flat in run 05 has 68,961 cells and 18
macros, and 70,181 cells after placement.

.. list-table::
   :header-rows: 1
   :widths: 18 18 40 14 10

   * - unit
     - module
     - job
     - macros
     - cells (run 01)
   * - request ports (2)
     - ``mtt_port``
     - context cache, bank and table requests from the pins, checks, range
       compare, miss request
     -
     - 6,228
   * - translation banks
     - ``mtt_tc_bank`` x 8
     - one direct-mapped 256-entry bank each, interleaved by ``va[14:12]``,
       tag compare beside the macro
     - 8 x 256x64
     - 1,344
   * - bank crossbar
     - ``mtt_xbar``
     - arbitration, bank stations for both ports, fills, probes and the
       clearing sweep, return path to both ports
     -
     - 5,972
   * - key context table
     - ``mtt_key_table``
     - 512 key contexts in two banks by ``key[0]``
     - 2 x 256x128
     - 598
   * - slot cache
     - ``mtt_slot_cache``
     - 4-way set associative, one way per macro, 256 sets, maps (key,
       region) to a leaf context, schedules the refills
     - 4 x 256x64
     - 1,839
   * - leaf context table
     - ``mtt_leaf_table``
     - 512 leaf contexts in two banks by leaf index bit 0, free map, ages
     - 2 x 256x64
     - 5,150
   * - fault tracker
     - ``mtt_tracker``
     - 16 entries, miss merge, region leaders, table reads, fills, fault
       events, completions
     -
     - 22,276
   * - AXI master
     - ``mtt_axi``
     - read channels for table fetches, write channels for fault events,
       ``event_head`` insertion
     -
     - 2,610
   * - reorder buffers
     - ``mtt_rob`` x 2
     - 32 responses a port in request order
     - 2 x 32x46
     - 9,416
   * - invalidation engine
     - ``mtt_inval``
     - command port, range invalidations, purges, idle sweep, used array,
       clearing sweep
     -
     - 6,430
   * - configuration
     - ``mtt_ring``, ``mtt_cfg``
     - ring node on ``ring_clk``, handshake into ``core_clk``, registers
     -
     - 2,121
   * - synchronizers
     - ``mtt_sync``, ``mtt_reset_sync``
     - data and reset synchronizers
     -
     - 37
   * - total
     -
     -
     - 18
     - 64,041

The macro wrappers (``mtt_sram_256x64``, ``mtt_sram_256x128`` and
``mtt_regfile_32x46``) hold the ASAP7 ``fakeram_256x64``, ``fakeram_256x128``
and ``fakeregfile_32x46``. Each is single ported for reads and writes except
the register file, which has one read and one write port. Read data is valid
in the cycle after the edge that samples the address, and only in that cycle.
Wide registers that load under one enable are clocked through
``mtt_clock_gate``, an ``ICGx1`` with its SE pin on ``test_mode`` (see
`Clocks and crossings`_).

The tables hold these entries.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - table
     - index
     - entry
   * - translation bank ``va[14:12]``
     - ``va[22:15]``
     - valid, leaf index (9 bits), ``va[29:23]`` (7 bits), writable, PFN
       (40 bits), 58 bits in all
   * - slot cache way 0 to 3
     - ``key[7:0] ^ va[37:30]``
     - valid, key index (9 bits), region ``va[47:30]`` (18 bits), leaf index
       (9 bits), pending, 38 bits in all
   * - leaf context table
     - leaf index
     - host table base (PA bits 51 to 12, 40 bits), idle age (8 bits), fresh
       bit, slot-cache set (8 bits), 57 bits in all
   * - key context table
     - ``key[8:0]``
     - the 128-bit key context of the Interface chapter
   * - reorder buffer
     - slot 0 to 31
     - PFN (40 bits) in the register file. Status, tag, ``va[11:0]``, the
       waiting tracker entry and the slot flags are flip-flops beside it.

A bank entry carries no generation, and neither does a leaf context.
Translations are removed only by a purge, and a fill that could carry an old
translation is dropped before it is written (see `Race rules`_). The leaf
index stands for (key, region), and a lookup needs it before the bank compare.
Each port therefore keeps a context cache of four flip-flop entries, each with
a key index, a region, its leaf (when the slot cache had one) and the key's
check fields (valid, key tag, rights, base, limit). An entry is replaced round
robin. The key table and the slot cache are read only when the context cache
misses, and both ports can hit in the same cycle.

The free map (512 bits, in the leaf table), the used array (512 bits, in the
invalidation engine) and the tracker entries are flip-flops. The leaf table
offers the lowest free leaf a cycle ahead, so an allocation takes one cycle.

Hit pipeline
------------

Each port accepts one request per cycle. We count in clock edges. A request is
accepted at edge t0 (valid and ready high), and its latency is n when its
``rsp_valid`` is first sampled high at edge t0 + n. The table follows one hit
with nothing in its way.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - edge
     - registers loaded
     - work in the cycle before the edge
   * - t0
     - stage 1 of the port, grant registers of the crossbar
     - context-cache way compare from the pins, bank and table requests for
       the next cycle, bank arbitration and grant
   * - t0 + 1
     - bank station (SRAM inputs and tag) beside the bank, stage 2
     - request crossbar, key, length and rights checks from the context
       fields
   * - t0 + 2
     - SRAM address sampled, stage 3
     - base and limit compare, status
   * - t0 + 3
     - bank result register, stage 4
     - SRAM read and 16-bit tag compare (leaf index and ``va[29:23]``),
       invalidation range compare in the port
   * - t0 + 4
     - output register (``rsp_valid``, ``pa``, ``status``, ``tag``)
     - return crossbar, status merge, writable check, reorder-buffer bypass
   * - t0 + 5
     - requester's register
     - output register to the pins

A hit with nothing in its way therefore has a latency of 5, which the bench's
``workload`` run measures on both ports. The checks of the Interface chapter
(key, bounds, rights, page writable) finish by the output register, and an
error found by them leaves at the same edge as a hit would. A result goes
straight to the output register whenever it is at the head of the reorder
buffer. The output register has a spare register behind it, so that
``rsp_ready`` reaches only those two.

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
   * - context-cache refill (key table and slot cache read, station beside
       the key table, compare, refill)
     - 3
   * - one lost arbitration for the refill slot
     - 1
   * - one lost arbitration at a translation bank
     - 1
   * - bound
     - 10

These rules keep the hits inside these parts.

1. A request at the pins asks for a bank slot and a refill slot for the next
   cycle before it is registered, and its context-cache way compare is
   registered with it. Stage 1 uses the slot that its hit or miss needs and
   leaves the other unused. A context entry dropped in the cycle of
   acceptance turns the predicted hit into a refill in stage 1.
2. ``req_ready`` leaves from a register of its own. It is loaded high when
   stage 1 will be empty in the next cycle (its next state, with the bank
   grant for that cycle) and the flags allow a request (no fill or probe
   hold, no clearing sweep, no completion waiting at the reorder buffer, and
   the backlog limit of rule 5). It is therefore high in the same cycles as
   a ready decoded from the stage-1 registers. A port accepts nothing while
   stage 1 holds a refill or a request that lost, and has at most one refill
   in flight with nothing behind it.
3. Bank grants are decided a cycle ahead, from the wants, the fill claims
   and a registered tie flag per bank. At a tie the two ports alternate. A
   fill beats a request that has lost fewer than two times, and a request
   that has lost twice beats a fill. A refilled request has only one lost
   bank arbitration left in the budget, so it wins a tie with the other
   port, and once it has lost it beats a fill and every request of the other
   port. The slot cache grants one refill a cycle and alternates the ports
   at a tie, and the key table is read with it, so two refilled requests
   never tie. Because a refilled request beats a fill only after a loss, at
   most once per refill, ports that stream hits to one bank still leave its
   fills the cycle that rule 4 frees.
4. The last beat of every AXI read and every purge probe raise ``hold``, which
   keeps both ports from accepting in the next cycle and so frees the bank
   slot they use. Ring and tracker accesses to the key table, and the
   tracker's and the engine's slot-cache operations, take macro cycles that
   no refill uses and never lower ``req_ready``.
5. After an older translation miss of a port has been answered, the hits
   queued behind it leave one a cycle. A port therefore accepts a request
   only while at most 8 older responses of that port are inside
   (``ROB_AHEAD_LIMIT``), or while at most 31 are inside when one of them is
   a translation miss still waiting to leave. A response is inside until its
   handshake, so the output register and its spare count. Such a request is
   exempt from the bound.

A refilled hit with nothing else in its way responds at t0 + 8. The bench's
``latency`` run (same-bank streams, simultaneous refills, fills and ring
writes during hits) measures a worst case of 10 on rx and 9 on tx, so the
budget has no spare cycle left.

The bound applies to every request whose status is decided without the fault
tracker (a hit, or an error found by the checks), after at most one refill,
except a request that meets one of these conditions.

* An older request of the same port, still without its response handshake at
  t0, went to the fault tracker.
* At some edge after t0 and before the request's own response handshake, its
  port's ``rsp_valid`` was high and ``rsp_ready`` was low.
* Its key index and page fall in the range of an invalidation that is active
  (accepted and not yet completed) at some edge from t0 to its response.

The testbench checks the bound on each hit that none of these exempts. It
sees only the pins, so it takes a request as a miss when the tables that its
slot named between acceptance and response were fetched over AXI. A hit that
another request's fetch overlaps is then taken as a miss too, and it skips
the latency check.

Context-cache refill
^^^^^^^^^^^^^^^^^^^^

A refill slot is granted in the cycle before t0. In the stage-1 cycle the port
reads the key-table bank of its ``key[0]`` and all four slot-cache ways at set
``key[7:0] ^ va[37:30]``. The key context is registered in a station beside
the key table, about 200 um from the ports, and the slot cache compares the
ways and registers its result in step, so both arrive two cycles after the
read. The port then writes the context and the leaf into its context cache
and asks for a bank slot. The request then runs the hit pipeline from stage 1 and
responds at t0 + 8. A key context that is not valid gives KEY_ERROR, and a
slot-cache miss, or a leaf being killed in that cycle, makes the request a
translation miss.

Miss path
---------

A request whose translation is not in the banks, or that falls in an active
invalidation, is a translation miss. A cycle after stage 4 the port sends it
to the tracker over the miss bus with its reorder-buffer slot, key index,
page, access and, when it is known, the leaf index. Its response waits in the
reorder buffer, and later requests of the port queue behind it in order.

The tracker registers each port's miss in a station and compares it, a cycle
early, with every entry and with the active and waiting invalidation ranges.
The outcomes are these.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - tracker action
   * - an entry holds a page fault on the page, or a region fault on its
       region of the same key
     - FAULT at once, no new event
   * - an entry tracks the same key index and page and has not finished
     - the miss merges into that entry
   * - both ports miss on the same page in one cycle, and no entry tracks it
     - one entry takes both
   * - no free entry
     - RETRY at once
   * - otherwise
     - a new entry, the lowest free index for rx and the highest for tx

A cycle later the port gets its answer, which is either to wait for entry E or
a final FAULT or RETRY. Entries are per page. A miss to another page of a
group that is being fetched takes its own entry and issues its own read. The
AXI ID of every read is the entry index.

A new entry starts on one of four paths.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - condition
     - path
   * - its region lies wholly in an active or waiting invalidation
     - direct, which reads the key context, the slot and the PTE from the
       fresh ``leaf_base`` and allocates and fills nothing (rule I4)
   * - the port knew the leaf
     - table base from the tracker's two-entry base cache or a leaf-table
       read, then the PTE read
   * - another entry leads the region, or the other port's new entry in the
       same cycle does
     - waits for the leader's result
   * - otherwise
     - leads the region (`Leaf allocation`_)

A sequencer hands one action a cycle to the slot, key, leaf and read channels
and to the event channel, round robin over the entries. The pick is registered
and applied a cycle later, and an entry whose state has changed in between
loses it and asks again. Reads wait in a queue of four, which lets the room
for a read be counted from registers. The PTE read fetches the aligned 64-byte
group of eight PTEs as two 32-byte beats (``arlen`` 1). Each beat finds its
entry by ID, and the entry takes its own PTE from the beat that holds it. The
PTE decides the answer: FAULT if it is not present, ACCESS_ERROR for a write
to a page that is not writable (turned so by the reorder buffer), and OK
otherwise. A beat other than OKAY answers BUS_ERROR for every page of the
group and writes nothing.

Every beat of a read that is not stale, not direct and has returned no error
so far is presented to the crossbar one cycle after it arrives. The crossbar
holds the first beat of a group and writes the present PTEs of the group into
all eight banks, each at index ``va[22:15]``, in the slot after the second
beat. The first four come from the held beat only when the tracker marks it as
the first beat of the same read, so a first beat of another read arriving
between the two costs at most those four entries. The held beat is dropped
when the last beat of its read has passed, presented or not, and a group whose
second beat is not presented writes nothing. The crossbar also drops a fill
whose group overlaps an active or waiting invalidation (rule F1).

Completions leave one entry a cycle, to every port whose completion register
is free. A completion carries OK with the PFN and writable bit, FAULT,
BUS_ERROR or RETRY. It covers every wait answer for that entry sent in the
same cycle or earlier, so an entry is not allocated again until its last
completion has left the port. An entry is free once its waiters are answered,
its event is posted and it holds no fault, and it is released in the cycle
after that.

Fault events
^^^^^^^^^^^^

A page or slot that is not present makes its entry post one fault event in the
format of the Interface chapter and hold. A held entry answers later requests
to its page (or, for a region fault, to its region) with FAULT at once, posts
nothing more, and stays until a matching resume command or an overlapping
invalidation frees it. The tracker reads ``pd`` and the key tag from the key
table and hands the event body to the AXI master, which inserts
``event_head`` and computes the address. The master offers AW and the single W
beat together, one event write at a time, and counts ``event_head`` up at
every write response. This includes a response drained after a core reset
alone, because the data is already in the queue. The next event waits four
cycles after the response, until the queue check and the address have seen
the new count, and it waits while the queue is full. Because a miss with no
free entry or leaf is answered RETRY, no port ever waits on the driver.

Leaf allocation
^^^^^^^^^^^^^^^

The first miss in a region without a known leaf leads the region. Later misses
in that region wait for it. The leader reserves a way in one read-modify-write
of the slot-cache set.

* With a valid way of the same key index and region, the leader takes its
  leaf and reads the table base from the leaf table.
* With a pending way of that key index and region, another leader is at work,
  and the entry waits for it.
* Otherwise the lowest free way is written pending with the key index, the
  region and the leaf that the leaf table offers.
* With no free way, the miss is answered RETRY and a set-full reclaim is
  requested.

When no leaf is free the leader only looks the set up, and without a valid or
pending way of its region the miss is answered RETRY. A RETRY found after the
miss was answered "wait" reaches the port as a RETRY completion.

The leader then reads the key context (``top_base``) and the slot (one 32-byte
beat). A slot that is not present releases the way and the leaf and holds a
region fault. A slot read that returns an error releases them and answers
BUS_ERROR. A present slot writes the leaf context (table base, age zero, the
fresh bit, the set), turns the way from pending to valid and goes on to the
PTE read. Its waiters take the leaf and the base with it, or its FAULT,
BUS_ERROR or RETRY. If an invalidation or a kill redirects the leader, its
waiters start again from the reserve.

Every allocated leaf is named by exactly one valid or pending slot-cache way,
and a free leaf by none. The slot cache is therefore the only map from
(key, region) to leaf, and context-cache entries are copies of it.

Set-full reclaim
^^^^^^^^^^^^^^^^

The slot cache has one round-robin victim pointer for the whole cache. When a
reserve finds its set full, the victim is the way the pointer names, or the
next valid way after it, and the pointer advances when the tracker's reclaim
request is taken. The victim's leaf is reclaimed by the purge-by-leaf path of
`Idle sweep`_, which frees the leaf and the way, and a later retry finds a
free way. The tracker holds one reclaim request at a time. A full set while
one is waiting, or a set of four pending ways, gets RETRY with nothing
requested.

Invalidation
------------

An invalidation names a key index k and an inclusive page range f to l
(``va[47:12]``). It is active from the edge A at which the command port accepts
it to its completion pulse. The command register holds one command and takes
none in the cycle after an acceptance. The engine purges one invalidation at a
time, and a second one waits in the command register with ``cmd_ready`` low.
A waiting invalidation is already active and is compared like the running
one, which is why the ports, the tracker and the crossbar see two ranges.
Resumes and no-ops complete while an invalidation runs too (Interface,
Commands, gives their completion edges).

The engine loads the range at A + 1 as the waiting one, and moves it to the
running one when it takes the command. Each port registers its own copy at A +
2 and compares it in stage 3 of every request (the cycle ending at t0 + 3), so
a request accepted at A or later is always compared. The tracker compares new
misses with the ranges as they arrive. The invalidation then runs in this
order.

1. A one-cycle mark reaches the tracker's entries at A + 2 and is applied at
   A + 3 as rule I2 says. Held faults in the range are freed.
2. Slot pass. A range of up to 64 page groups spans at most two regions, and
   the engine looks up the set of each. A longer range over at most 256
   regions also goes region by region, and any other goes through all 256
   sets. In each set the ways of key k whose region overlaps the range are
   matched, and those whose region lies wholly in the range are removed.
3. For a long range, each removed way's leaf is killed. Both ports drop their
   context entries on it and its in-flight leaf indices, and tracker entries
   on it restart from the slot lookup.
4. The engine waits four cycles after the last mark or kill and until no fill
   is on its way to the banks.
5. Bank pass. For up to 64 groups, one probe per group reads index
   ``va[22:15]`` of all eight banks and clears the entries of the region's
   leaf whose page lies in the range. For a longer range the engine probes
   all 256 indices for each matched leaf and clears every entry of that leaf,
   also pages outside the range.
6. For a long range the removed leaves are freed. The slot and bank passes
   alternate set by set.
7. The engine marks the requests that each port has accepted and not yet
   answered, and pulses ``cmd_done_valid`` when every one of them has had its
   response handshake. A port whose ``rsp_ready`` stays low therefore also
   holds the completion.

A probe read takes a slot that no port and no fill owns and raises ``hold``.
Reads go out back to back with a gap after each, and the clears that their
results ask for go first.

The driver must invalidate the whole page range of a region (2\ :sup:`18`
pages) when it changes that region's slot, because only a wholly covered
region loses its slot-cache way. For the same reason, a translation miss in a
region that lies wholly in an active invalidation takes the direct path of
`Miss path`_.

Idle sweep
----------

Every hit sets its leaf's bit in the used array, and writing a new leaf
context sets the leaf's fresh bit. Every ``sweep_period`` core cycles the
engine makes one pass over the leaves in index order, and passes over a group
of 32 leaves with none allocated in one cycle. For each allocated leaf it reads
and writes the age. A leaf whose used or fresh bit is set, or that a tracker
entry holds, gets age zero, any other has its age counted up (saturating at
255), and both bits are cleared. A leaf whose age reaches ``idle_limit`` (zero
acts as one) is reclaimed. A ``sweep_period`` of zero stops the passes. A pass
waits while the engine is busy with an invalidation or a reclaim.

An owner holds its pending leaf from the reserve, and an entry that takes a
leaf from the slot cache, from its leader or from its port holds it until its
PTE group read has returned. The tracker compares the leaf under age with
every entry and answers in the cycle of the age read. A victim that waits for
the engine is checked in the same way and dropped if an entry has taken its
leaf meanwhile. Without the hold, a miss whose reads outlast ``idle_limit``
sweep periods would lose its leaf at every attempt and never be answered. An
entry that takes the leaf in the few cycles between the last check and the
kill restarts from the slot lookup (rule L2).

A reclaim purges by leaf index in the set kept in the leaf context. It removes
the leaf's slot-cache way, kills the leaf (both context caches and the
tracker), waits for the fills, probes all 256 bank indices and clears every
entry of the leaf, and then frees it. A later request to the region misses,
reads the slot again and allocates a new leaf. Set-full reclaims use the same
path.

Race rules
----------

These rules hold at all times. The testbench checks their results at the ports
against its reference model, and the protocol models of the Protocol chapter
check them message by message. Rules P1 to P3 were added by those models.

F1
   A fill writes the banks only if its read is not stale and not direct, no
   beat of its group returned an error, both beats of the same read were
   presented, and its group overlaps no active or waiting invalidation when it
   reaches the crossbar.
F2
   A read that is not stale answers its waiting requests from its data, even
   when F1 drops the fill.
I1
   From the edge A at which an invalidation is accepted to its completion, a
   request of key index k whose page lies in f to l is a translation miss if
   it is accepted at A or later, and may be one if it is in a port pipeline
   at A.
I2
   When the mark reaches the entries, an entry becomes stale if its AXI read
   is outstanding or being issued and its slot's region (for a slot read) or
   its PTE group (pages 8g to 8g + 7 of key k) overlaps the range. A non-owner
   entry of a wholly covered region turns to the direct path, and an entry
   allocating a region that the range overlaps releases its way and leaf and
   then turns direct. The allocation ends when the entry offers its confirm to
   the slot cache, and a later mark finds it as a non-owner. A direct entry's
   confirm goes out as a release while the slot cache has not taken it. A
   confirm taken earlier makes the way valid before the slot pass reads the
   set, so the pass removes the way of a wholly covered region. A stale read's
   data answers nothing and writes nothing, and once its last beat has arrived
   the entry issues the read once more.
   An ID thus has at most one read outstanding. The new read is not stale for
   that invalidation. No miss is held for ever, and every invalidation
   completes.
I3
   The bank pass starts only when no fill checked before the last mark or
   kill can still reach a bank, and the completion follows the bank pass and
   the drain of step 7.
I4
   While an invalidation is active, a miss in a region that lies wholly in
   its range reads the slot again and takes the PTE from the fresh
   ``leaf_base``, never from the leaf context.
L1
   A leaf is named by exactly one valid or pending slot-cache way, or it is
   free. A leaf is freed only by a reclaim, by a whole-region invalidation,
   or by an allocation whose slot read found no slot or failed.
L2
   A reclaim or a whole-region invalidation kills the leaf before it is
   freed. Every tracker entry that took the leaf restarts from the slot
   lookup, and its PTE read turns stale. The leaf is allocated again only
   after the bank pass has cleared it.
S1
   A leaf that has a hit in every sweep interval, or that a tracker entry
   holds at a pass, is never reclaimed by the sweep. A leaf with no hit, no
   allocation and no holding entry for ``idle_limit`` consecutive passes is
   reclaimed at the last of them, or as soon as the engine is free, unless an
   entry has taken it by then.
M1
   Two misses to one page, from one port or both, in the same cycle or not,
   take one tracker entry and cause one fetch and at most one event while
   that entry has not answered. A later miss takes a new entry and fetches
   again.
P1
   A resume is compared with the tracker entries like a mark (I2). A read that
   is outstanding or being issued turns stale if its PTE group, or for a slot
   read its region, overlaps the resumed page (with bit 108, the resumed
   region). Its data answers nothing, and the read is issued once more after
   its last beat. Otherwise a read that the host served before the driver
   fixed the table would answer FAULT to a request accepted after the resume.
   A region resume also turns an entry that is allocating that region
   direct, as a mark does.
P2
   A slot read that finds the slot not present, while another entry holds a
   region fault for the same key index and region, answers its requests and
   the waiters of its region FAULT, posts no event and frees its entry. A
   fresh direct read and an older stale one of one region can both find the
   slot absent, and only one region fault is held.
P3
   A stale read of an entry whose region lies wholly in an active or waiting
   invalidation is followed by a slot read, never by a second read of the PTE
   group through the leaf context, because the driver may have changed the
   slot. The mark that covers the region has already turned the entry direct
   (I2), so the entry reads the key context and the slot again and takes its
   PTE from the fresh ``leaf_base`` (I4).

Resets
------

Each domain has its own asynchronous, active-low reset pin, and no flip-flop
uses an asynchronous clear. Each reset passes through two ordinary flip-flops
(``mtt_reset_sync``) in the domain where it is used, for assertion as well as
release, and every other flip-flop takes a synchronous reset from it,
directly or through a registered copy. A reset
edge therefore cannot land in the middle of a register update, a
configuration write cannot be half applied, and each flip-flop can become a
scan flip-flop. The clocks must run while a reset is low, at least four
cycles of each clock.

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

To keep the synchronizer's load small, each port, the crossbar, each bank, the
key table, the slot cache, the leaf table and the engine take ``core_reset``
from a register of their own, and the tracker registers its own copy. These
units enter and leave reset one cycle after the synchronizer. The ready
registers of the ports and the command port and the response registers take
the synchronizer output as a synchronous reset, and the AXI master and the
configuration registers use it directly. No output is decoded from the
synchronizer, because every output port leaves from a register.

The full reset is ``core_reset`` and ``core_ring_reset`` both asserted. It
clears the registers, ``event_head``, the ring handshake on the core side and
the AXI master's output registers and counts, and the key table notes it so
that the following clearing sweep also clears the key table.

A core reset alone clears the ready registers of ``rx_req_ready``,
``tx_req_ready`` and ``cmd_ready`` at the third ``core_clk`` edge after the pin
falls, the edge at which the response registers empty. A ready cannot fall
earlier, because the synchronizer's first stage may feed nothing but its
second. A request or command can therefore still be accepted up to the third
edge, and is dropped, and the readies are low from the fourth edge. The
pipelines, context caches, tracker, reorder buffers, free map and used array
are reset. What the ports see in these first edges is given in the Interface
chapter (section Resets). When the
engine's reset copy releases, a clearing sweep of 256 cycles writes every
index of the translation banks and the slot cache (and of the key table after
a full reset). The leaf table is not swept, because the free map names every
leaf free. The ready signals stay low until the sweep ends, which the bench's
``reset_core`` run sees 260 cycles after the pin rises.

The key table, the registers and the AXI master's transfer state are kept. The
AR, AW and W output registers, the outstanding read and write counts and the
drain flags reset only with the full reset. A transfer offered when the core
reset asserts stays offered and unchanged until it is accepted, and it is
counted. A read still in the master's skid register, not yet offered, is
forgotten. R and B beats are discarded until the counts reach zero, and no
new AR or AW is offered before then. Because AW and W are always offered
together, a W beat whose AW was accepted has always been offered, so the
master never sends ``wstrb`` zero. An event write whose response is
discarded this way is still counted in ``event_head``. ``axi_rready`` and
``axi_bready`` stay high through a core reset alone and are low only during
the full reset.

A ring transfer that was already handed to the core is completed, except a
key-table access that has not been made when the core reset asserts. That
access is dropped and answered busy. The ring node also answers busy while
the core is in reset or in its clearing sweep.

A ring reset alone resets the ring node. A packet in progress is lost, and
``ring_out_valid`` is low during the reset. The core side of the handshake
keeps its state. A register write that reached the core is applied whole and
is not acknowledged. After release the node drops words that follow the
reset with no idle cycle between, and it starts a new transfer only once the
synchronized acknowledge is low.

Clocks and crossings
--------------------

``core_clk`` (1.0 GHz) clocks everything except the ring node. ``ring_clk``
(200 MHz, asynchronous to ``core_clk``) clocks the ring node and its side of
the handshake. Configuration is the only data that crosses. The ring node
holds one transfer (operation, address and data) in a register without reset,
raises a request, and the core side samples the data after the request has
passed a two-flop ``mtt_sync``. The register decode loads the address only
while the synchronized request is high, and the read or write starts a cycle
later from the decoded flags, so the address is qualified by the request like
the data. The core answers by an acknowledge through another ``mtt_sync``,
with the busy flag and the read data held until the request falls. The request
and acknowledge then return to zero in the same way (four phases). Apart from
the reset synchronizers, the only other crossing is ``clear_busy``, a level
synchronized into ``ring_clk``.

The held data is stable for at least two cycles of the receiving clock before
it is sampled. The constraints therefore set a data-path-only maximum delay of
one core period (1.0 ns), without a hold check, on the crossing paths, with
that reason written beside it. The two reset pins, which enter through
synchronizers, get the same bound, and there is no other exception.

``core_clk`` enters at the southwest corner, where the NIC's clock spine ends.
That corner is farthest from the east end, where the ports and the banks they
serve sit. The tree builder places its root buffers at the centre of the
registers, about 220 um from the pin, so the clock has a long way to go
before the tree even begins. We cover it with a trunk of our own. A
``BUFx16f`` at the pin takes the clock off the port's driver and drives a
second ``BUFx16f`` half way, which drives the root. The trunk and every tree
net that drives only buffers carry a non-default rule, ``clock_trunk``, of
five times the minimum width with the wide-metal spacing of 0.072 um on M5
to M7 (0.12 um on M5, 0.16 um on M6 and M7; M1 to M4 keep their default width
and spacing). The kit allows no even multiple of
the minimum width, so five times is the narrowest wide wire. A second
repeater made the trunk 10 ps slower on estimated wires, and ``BUFx24`` in
place of ``BUFx16f`` 7 ps slower, because its larger input loads the long
wire.

Below the root the tree is built in SLVT buffers. Clock gates are the leaves
of the gated branches: each gate copy drives its registers directly, and the
gates get a tree of their own from the same root, one level shorter than the
free registers' tree, so that a gated register, one gate further down, is
clocked with the free ones. Each SRAM clock pin gets a branch of its own, a
buffer beside the one above the nearest register leaf driving a leaf buffer
at the SRAM, which clocks it with the median register. ``ring_clk`` enters
on the south edge near the ring pins and feeds only the ring node.

The specification allows 350 ps of insertion delay and 80 ps of skew at SS
and at FF, on the routed and extracted design. Run 06 measured 18 ps more
insertion delay extracted than estimated, so we build the tree to 330 ps and
60 ps on placement estimates, which keeps 20 ps in hand. The estimate takes
every clock wire as M5, at a third of the resistance where the rule applies
but with a default wire's capacitance.

The table follows the clock path of run 08's latest register,
``key_table.side_bank`` in the southwest corner, at SS on placement
estimates. It shows where the time goes. The tree builder gives every leaf
the same number of levels, so the skew comes from the wire and load below
the fifth level, where the latest leaf buffer drives 17 registers spread
over the corner.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - stage
     - SS (ps)
   * - pin and trunk, two ``BUFx16f``
     - 65.3
   * - root, two ``BUFx24`` in series
     - 65.0
   * - tree, four levels of ``BUFx16f``
     - 93.8
   * - fifth level, ``BUFx24`` driving 15 leaf buffers
     - 38.2
   * - leaf buffer, ``BUFx16f`` driving 17 registers
     - 36.7
   * - leaf wire into the register
     - 7.8
   * - latest register
     - 306.8

``make check-targets`` on run 08's global-routing database, with parasitics
estimated from placement, measures 293.0 ps of insertion delay and 80.3 ps of
skew at SS, and 203.6 ps and 59.7 ps at FF. The insertion delay keeps its
margin, but the skew at SS misses the 60 ps budget and even the
specification's 80 ps, so the tree must still be balanced before it is
routed. On run 06's placement, the tree without the trunk and its rule
measured 342.4 ps and 64.8 ps at SS, and 259.1 ps and 58.2 ps at FF. The
tree of run 06 measured 390.7 ps and 121.7 ps at SS on the routed and
extracted design. The worst clock slew at a register is 40 ps at TT on the
estimate (tree probe on the base build), where the specification allows
60 ps. The global router keeps clocks on M4 to M7, but it does not hold the
trunk to M7. In the base build the router put the trunk mostly on M4 and M5,
and the tree measured 316.6 ps and 64.5 ps at SS (230.1 ps and 54.4 ps at
FF) on global-route parasitics, against 297.3 ps and 52.4 ps estimated from
placement. The present tree has not been routed and extracted yet.

The RTL places its own clock gates. Each group of registers below loads
under one enable and is clocked by the ``gclk`` of an ``mtt_clock_gate``
(``ICGx1_ASAP7_75t_R``), whose SE pin is tied to ``test_mode``. A group that
also resets has the reset in its enable, so the gate opens for it. No gate
sits in front of a synchronizer. Because the RTL has gates, synthesis infers
none, and registers outside these groups keep their enables as logic. The
two ring gates run on ``ring_clk`` and every other gate on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 24 14 38 12 12

   * - group
     - module
     - enable
     - gates
     - registers each
   * - reorder-buffer slot (tag, ``va[11:0]``, write flag)
     - ``mtt_rob``
     - allocation at that slot
     - 64
     - 21
   * - completion holding register (PFN)
     - ``mtt_rob``
     - completion captured
     - 2
     - 40
   * - response register (tag, status, PA)
     - ``mtt_rob``
     - response register free
     - 2
     - 63
   * - context-cache entry (key index, region, leaf, check fields)
     - ``mtt_port``
     - refill written to that way
     - 8
     - 111
   * - stage-1 request
     - ``mtt_port``
     - request accepted
     - 2
     - 101
   * - stage-2 bank request and checks
     - ``mtt_port``
     - stage 1 leaves for the bank
     - 2
     - 133
   * - miss register
     - ``mtt_port``
     - stage 4 misses
     - 2
     - 76
   * - fill beat held for the second half of a group
     - ``mtt_xbar``
     - first beat of a fill
     - 1
     - 269
   * - fill station
     - ``mtt_xbar``
     - fill slot won
     - 1
     - 240
   * - slot-cache ways held for a maintenance compare
     - ``mtt_slot_cache``
     - ways latched
     - 1
     - 152
   * - slot-cache operation (purge flag, set, key index, leaf)
     - ``mtt_slot_cache``
     - idle
     - 1
     - 27
   * - slot-cache lookup operation (opcode, region)
     - ``mtt_slot_cache``
     - idle with a tracker request
     - 1
     - 20
   * - slot-cache purge operation (by-leaf flag, page range)
     - ``mtt_slot_cache``
     - idle without a tracker request
     - 1
     - 73
   * - slot-cache compare results and removed leaves
     - ``mtt_slot_cache``
     - compare
     - 1
     - 61
   * - bank station (tag, owner)
     - ``mtt_tc_bank``
     - bank access
     - 8
     - 18
   * - bank result (leaf, ``va[29:23]``, PFN, writable)
     - ``mtt_tc_bank``
     - read in flight
     - 8
     - 57
   * - tracker entry key index and page
     - ``mtt_tracker``
     - entry free
     - 16
     - 45
   * - tracker entry leaf
     - ``mtt_tracker``
     - entry free, or leaf loaded
     - 16
     - 9
   * - tracker entry PTE data
     - ``mtt_tracker``
     - data loaded
     - 16
     - 40
   * - tracker table base cache entry
     - ``mtt_tracker``
     - base inserted at that entry
     - 2
     - 49
   * - tracker station and its early compares
     - ``mtt_tracker``
     - miss from that port
     - 2
     - 94
   * - tracker answer
     - ``mtt_tracker``
     - station valid
     - 2
     - 13
   * - granted entry (index, state, lookup)
     - ``mtt_tracker``
     - grant applied
     - 1
     - 10
   * - held entry fields
     - ``mtt_tracker``
     - an entry held
     - 1
     - 196
   * - slot channel request
     - ``mtt_tracker``
     - slot channel issues
     - 1
     - 93
   * - slot channel result
     - ``mtt_tracker``
     - slot result returned
     - 1
     - 23
   * - leaf release
     - ``mtt_tracker``
     - slot result on the update bus
     - 1
     - 9
   * - set-full reclaim request
     - ``mtt_tracker``
     - no reclaim waiting, slot result on the update bus
     - 1
     - 17
   * - key channel request
     - ``mtt_tracker``
     - key channel issues
     - 1
     - 26
   * - key channel top base
     - ``mtt_tracker``
     - key read returned
     - 1
     - 40
   * - leaf channel request
     - ``mtt_tracker``
     - leaf channel issues
     - 1
     - 110
   * - leaf channel base
     - ``mtt_tracker``
     - leaf read returned
     - 1
     - 40
   * - read queue (entry, address, group)
     - ``mtt_tracker``
     - read issued or taken
     - 1
     - 236
   * - event channel request
     - ``mtt_tracker``
     - event channel issues
     - 1
     - 53
   * - event PD and key tag
     - ``mtt_tracker``
     - key read returned to the event channel
     - 1
     - 27
   * - fill register and beat words
     - ``mtt_tracker``
     - data beat
     - 1
     - 345
   * - completion register
     - ``mtt_tracker``
     - that port's completion register empty
     - 2
     - 64
   * - invalidation command register
     - ``mtt_inval``
     - command accepted
     - 1
     - 94
   * - mark, resume and size registers
     - ``mtt_inval``
     - command registered
     - 1
     - 140
   * - command completion tag
     - ``mtt_inval``
     - command, resume or invalidation done
     - 1
     - 8
   * - job key, tag and page range
     - ``mtt_inval``
     - engine takes a command
     - 1
     - 90
   * - job length and last cursor
     - ``mtt_inval``
     - engine takes a command, reclaim or sweep victim
     - 1
     - 19
   * - reclaim set
     - ``mtt_inval``
     - engine takes a reclaim or sweep victim
     - 1
     - 8
   * - bank probe request
     - ``mtt_inval``
     - probe request taken
     - 1
     - 35
   * - sweep victim (leaf, set)
     - ``mtt_inval``
     - age update done
     - 1
     - 17
   * - age target leaf
     - ``mtt_leaf_table``
     - age update starts
     - 1
     - 9
   * - aged row
     - ``mtt_leaf_table``
     - age read
     - 1
     - 72
   * - register decode
     - ``mtt_cfg``
     - synchronized ring request
     - 1
     - 14
   * - ``sweep_period``, ``idle_limit``, ``event_base`` (two halves),
       ``event_tail``
     - ``mtt_cfg``
     - register written, or reset copy
     - 5
     - 8 to 32
   * - ``key_data`` word
     - ``mtt_cfg``
     - word written, key-table read returned, or reset copy
     - 4
     - 32
   * - ring read data
     - ``mtt_cfg``
     - register read
     - 1
     - 32
   * - ring transfer (write flag, address), on ``ring_clk``
     - ``mtt_ring``
     - transfer taken off the ring
     - 1
     - 17
   * - ring write data, on ``ring_clk``
     - ``mtt_ring``
     - data word taken
     - 1
     - 32
   * - R beat registers
     - ``mtt_axi``
     - ``axi_rvalid``
     - 1
     - 264
   * - AR skid register
     - ``mtt_axi``
     - read held back
     - 1
     - 59
   * - total
     -
     -
     - 200
     -

The register counts are those of the RTL. Synthesis removes bits that
nothing reads, so a few groups (the R beat registers, for one) hold fewer
flip-flops in the netlist. Every gate drives at least eight.

Before the tree is built, each gate is split: its registers are halved across
the longer side of their bounding box until a group holds at most 16 registers
within 20 um, and every group gets its own copy of the gate at its centre, on
the same enable, at least ``ICGx2`` and sized for its load (1,051 gates on run
06's placement). The enables then get buffer trees of their own, since one
enable may reach a few dozen copies across the die and ``scan_en`` and
``test_mode`` reach every flip-flop and gate. The buffers that placement
repair put on these nets are removed, and the loads are grouped by the same
halving, each group under a buffer at its centre. A gate enable takes groups
of at most 12 within 30 um under an SLVT ``BUFx4f``, the test pins groups of
24 within 30 um under an LVT ``BUFx6f``, and ``BUFx8`` buffers gather up to
eight groups within 80 um above. Every load hangs on a buffer of the first
level, so no logic cell drives an enable pin over a long wire. A buffer right
behind a port stays. Every ENA and SE pin must see at most the library's 320
ps at SS. Run 06 had 905 pins over that once extracted (608 ps at worst). On
the base build's placement, repair alone leaves these pins at up to 309.0 ps
on the estimate, and with the trees the worst is 56.0 ps at an ENA pin and
63.4 ps at an SE pin (tree probe).

Test
----

The design has full scan. The scan ports stand in the RTL with their outputs
tied low, and the flow swaps every flip-flop for its scan twin after the
floorplan and stitches the chains by location after global placement. Once
the clock tree is built, each chain is re-ordered by clock leaf, so that it
crosses from leaf to leaf once a group and scan hops need little hold delay.
There
are nine chains, eight on ``core_clk`` (``scan_in[7:0]``, ``scan_out[7:0]``)
and one on ``ring_clk`` (``scan_in[8]``, ``scan_out[8]``), and no chain ends
on the first stage of a synchronizer. Each ``core_clk`` chain takes a column
of equal flop count, runs north and back south, and has both ends at its own
pins on the south edge. Run 05 swapped 13,621 flip-flops and stitched eight
chains of 1,686 to 1,687 and one of 132. In the shift mode both clocks run at
100 MHz with ``scan_en`` and ``test_mode`` high. ``test_mode`` forces every
clock gate open, and all scan flip-flops shift. The macros are not in the
chains.

Floorplan
---------

The core is a rectangle twice as wide as tall, sized at RTL freeze for 54%
utilization and fixed since then. The floorplan script sets the core and the
die as the figures derived below, and only reports the synthesized area, so
that a netlist change after freeze cannot move the outline. The macros add
up as follows.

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

At freeze (run 05) the synthesized cells took 9,534 um2, so the core needs
(9,534 + 12,845) / 0.54 = 41,443 um2. A rectangle of twice its height has a
height of sqrt(41,443 / 2) = 143.95 um, which rounds to 144.18 um (534 rows of
0.27 um). The core is 288.36 x 144.18 um (41,576 um2) at 53.8%. The die adds
margins of 4.32 um east and west and 2.16 um north and south, so that it is
twice as wide as tall too (297.00 x 148.50 um, 44,104.5 um2, inside the
specification's outline goal of 44,050 to 44,150 um2). The core height is a
multiple of 0.54 um, so that rows pair up under the M1 and M2 rails. After placement, with taps
and repair cells, run 05 reports 57.3%.

The drawing shows the core with north up, not to scale. The macro rows are
42 um tall. The key table is 84 um tall and stands at the west end of the
south row, with no north-row macro above it.

::

                               north: AXI4 pins over the gap
   +--------+-----------+-------+-----------+-----------+-----------+---+---+
   | cmd,   |LEAF0 LEAF1|  AXI  |SLOT0 SLOT1| TC0   TC1 | TC2   TC3 |ROB|   |
   | inval  |           |master |           |           |           |rx |   |
   | engine +-----------+-------+-----------+-----------+-----------+---+   |
   +-----------+                fault tracker, crossbar,   rx port          |  east: rx
   |  KEY0 KEY1|                                           tx port          |  east: tx
   |           |  ring,          +-----------+-----------+-----------+---+   |
   |           |  config         |SLOT2 SLOT3| TC4   TC5 | TC6   TC7 |ROB|   |
   |           |                 |           |           |           |tx |   |
   +clk--------+-----------------+-----------+-----------+-----------+---+---+
      south: ring, reset, test and scan pins, core_clk at the corner

Macros sit flush with the north and south core edges in R0 or MY, and none is
rotated. Their signal pins are on M4 along one long edge (the west edge in
R0). Each pair is mirrored (MY on the west, R0 on the east) to face one
shared pin channel of 10 um, which carries only buffers and repair cells
under a soft blockage. Unpaired backs abut. Macros obstruct only M1 to M4, and
M5 to M7 route over them. The positions below are those of run 04, in core
coordinates.

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - column
     - x (um)
     - north row
     - south row
   * - west strip
     - 0 to 9.9
     - command port, invalidation engine
     - clock root
   * - key
     - 9.9 to 57.3
     - command port, invalidation engine
     - KEY0 (MY), KEY1 (R0), 84 um tall, 14 um channel
   * - leaf
     - 59.2 to 102.3
     - LEAF0 (MY), LEAF1 (R0)
     - ring node, configuration, tracker rows
   * - AXI
     - 102.3 to 133.9
     - AXI master rows, no macro
     - tracker rows
   * - slot
     - 133.9 to 177.4
     - SLOT0 (MY), SLOT1 (R0)
     - SLOT2 (MY), SLOT3 (R0)
   * - banks A
     - 177.6 to 221.1
     - TC0 (MY), TC1 (R0)
     - TC4 (MY), TC5 (R0)
   * - banks B
     - 221.2 to 264.7
     - TC2 (MY), TC3 (R0)
     - TC6 (MY), TC7 (R0)
   * - reorder buffers
     - 264.8 to 270.9
     - ROBrx (MY)
     - ROBtx (MY)
   * - east strip
     - 270.9 to 286.2
     - rx port registers
     - tx port registers

The middle band between the rows is 143.1 - 2 x 42 = 59.1 um tall and holds
the port pipelines, the crossbar, the fill path and most of the tracker. West
of the slot cache the south row is open, and the tracker, the ring node and
the configuration registers spread over it. The translation banks sit at the
east end, next to the ports, with the slot cache beside them for the refill
path. The key table stands in the southwest corner, where it blocks no traffic
between the west and east halves. In the first floorplans it stood in the
middle of the south row, and global routing overflowed across it, since only
M6 was left for the horizontal traffic over its 84 um (run 04). Rows keep
2 um off every macro, with tap cells every 25 um.

Note that a north-row macro, in R0 or MY, has its address and control pins near
its north end, about 40 um from the middle band. The request crossbar climbs
the channel for them, which the bus plan counts.

Pins
^^^^

North and south pins are on M5, east and west pins on M4.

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
     - 90 um centred over the gap between the leaf table and the slot cache
   * - east
     - ``rx_req_*``, ``rx_rsp_*``
     - 182
     - north half
   * - east
     - ``tx_req_*``, ``tx_rsp_*``
     - 182
     - south half
   * - west
     - ``cmd_*``
     - 139
     - above the key table
   * - south
     - ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``core_rst_n``,
       ``ring_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[8]``,
       ``scan_out[8]``
     - 73
     - west strip and leaf column
   * - south
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 16
     - one pair under each chain's column
   * - southwest corner
     - ``core_clk``
     - 1
     - 0.5 um from the west end of the south edge

Each port's input and output registers are placed beside its pins, because
the port budgets leave little time inside the block (see `Timing budget`_).

Power plan
----------

The supplies are VDD and VSS. The cell rows have followpin rails on M1 and M2.
Strap pairs on M5 (vertical) and M6 (horizontal) at a pitch of 5.4 um tie the
rails together, and every M5 pair drops an M2-to-M5 via stack onto each rail
it crosses. A mesh on M8 and M9 at a pitch of 21.6 um carries the current
across the block, with M7 straps under the M9 stripes joining M6 to M8. The
block pins are the M9 stripes over their full length, and the chip grid can
land on them anywhere. Signals never use M8 or M9.

Each macro has a grid of its own. Its M5 straps run the length of the macro
over its M4 supply bars, with a via at every crossing, the core's M6 straps
cross them, and M7 straps over the macro take the current from M6 straight up
to the M8 mesh. The core grid keeps out of the macro and a 2 um halo around
it, except on its back, because two backs may abut and their halos would
otherwise keep each macro's straps off the other.

.. list-table::
   :header-rows: 1
   :widths: 28 26 22 24

   * - macro
     - M5 straps (width, pitch)
     - M7 straps (pitch)
     - VDD vias onto bars, onto M6
   * - ``fakeram_256x64``
     - 0.12 um, 2.16 um (8)
     - 5.4 um (3)
     - 440, 64
   * - ``fakeram_256x128``
     - 0.12 um, 2.16 um (8)
     - 5.4 um (3)
     - 872, 128
   * - ``fakeregfile_32x46``
     - 0.216 um, 1.08 um (6)
     - 1.95 um (3)
     - 55, 18

The static drop is at most 2% per rail. At the typical supply of 0.70 V,
where the power check runs, that is 14 mV on VDD and 14 mV on VSS, measured
from the M9 pins.

.. list-table::
   :header-rows: 1
   :widths: 26 10 16 24 24

   * - macro
     - count
     - estimate each
     - Liberty power each
     - current each at 0.70 V
   * - ``fakeram_256x64``
     - 14
     - 1.5 mW
     - 2.8 mW
     - 6.2 mA
   * - ``fakeregfile_32x46``
     - 2
     - 1.5 mW
     - 5.5 mW
     - 10.0 mA
   * - ``fakeram_256x128``
     - 2
     - 3.0 mW
     - 2.8 mW
     - 8.3 mA
   * - all macros
     - 18
     - 30.0 mW
     - 56.2 mW
     - 123 mA

The estimates are full-rate figures. The power check adds each one to the
macro's own Liberty power, which the column gives at TT with the clock at
1 GHz and the default activity, so a macro draws the sum. The east end (eight banks, four slot-cache macros,
both reorder buffers) draws most of it, so we keep the mesh pitch uniform up
to the east edge.

The macro grids are sized from these currents. We leave about half of the
14 mV to the mesh and to the core straps that the cells share, and give the
other half to a macro's own path from the M6 straps down to its bars. The
M4-to-M5 and M5-to-M6 vias of a 0.12 um strap have two cuts of 11.8 ohm
(5.9 ohm a via), and an M6-to-M7 array has 21 cuts of 8.2 ohm (0.39 ohm).
A register file has 11 bars per rail and three M6 straps crossing it. In the
first grid only one core M5 pair crossed it, so its 10 mA passed through 11
vias onto the bars and three onto M6, 25 mV in these vias alone, and M6 then
carried it up to 5 um sideways to the nearest M7 strap. The table gives the
register file's own path per rail, from the via counts above.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - step (register file, 10 mA)
     - first grid
     - macro grid
   * - M4 bars to M5
     - 11 vias, 0.54 ohm, 5.4 mV
     - 55 vias, 0.11 ohm, 1.1 mV
   * - M5 to M6
     - 3 vias, 1.97 ohm, 19.7 mV
     - 18 vias of 4 cuts, 0.16 ohm, 1.6 mV
   * - M6 to M7
     - up to 5 um of M6, then 3 arrays
     - 9 arrays over the macro, 0.04 ohm, 0.4 mV

An SRAM has 55 or 109 bars and eight M6 straps per 42 um, so eight M5 pairs
keep its vias under 1 mV, and three M7 pairs over it shorten the M6 path to
a few um.

Since no workload runs on a placed netlist, ``make check-ir`` reads the drop
at placement with the cells at the default activity (0.1 per input, clocks at
their SDC periods), the macros at the sum above, the M9 block pins as the
sources and 0.01 for M8 and M9 as sign-off takes them. It gave these
figures on a placement probe of the working tree at commit d1e36b6, with each
grid built on the same placement.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - grid
     - VDD
     - VSS
     - worst
   * - first grid
     - 4.99% (34.9 mV)
     - 5.10% (35.7 mV)
     - rx reorder buffer (274.3, 138.0)
   * - macro grids
     - 1.34% (9.4 mV)
     - 1.67% (11.7 mV)
     - VDD at a row end (138.1, 146.1), VSS at the rx reorder buffer

On run 08's placement, with the RTL's own clock gates and the padded
cells, the same check reads 1.75% (12.2 mV) on VDD and 1.83% (12.8 mV) on
VSS, worst at the AXI output buffers in the top row near x = 109 um. That
leaves 0.25% and 0.17% of the specification's 2%, so the top rows' supply
needs more margin before sign-off.

With the first grid, run 06's sign-off read 4.99% and 5.11% at the same
place. With the macro grids the reorder buffers read 8.8 mV on VDD, and the
cells' worst is 9.4 mV on VDD and 10.7 mV on VSS, at the ends of the top rows
west of the slot cache, which end about 4 um beyond the last M5 pair that
reaches them.

The macro grids add straps and vias only over the macros, where the macros
already block M1 to M4. The M2-to-M5 via stacks in the rows, near which the
router met part of its M2 and M3 violations, stay as they were. The cost is
on M7, whose straps now cover a fifth of an SRAM's width and half of a
register file's, where signals cross the macro rows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - supply vias (both rails)
     - first grid
     - macro grids
   * - M2-to-M5 stacks
     - 18,011
     - 17,989
   * - M4 to M5 onto the macro bars
     - 5,978
     - 16,066
   * - M5 to M6
     - 2,916
     - 4,255
   * - M6 to M7
     - 756
     - 1,552
   * - M7 to M8
     - 196
     - 398

Relaxing the core's M5 pitch to 10.8 um would halve the stacks (9,595), but
the rails then carry each cell's current twice as far, and the cells' worst
drop rose to 1.85% on VDD (13.0 mV, at the north edge above the AXI master)
on the same placement, which leaves too little of the budget. We keep 5.4 um.

Timing budget
-------------

All figures are at SS, 0.63 V, 100 C with OCV, and hold is also checked at FF.
The ASAP7 SRAM models have only a typical view (25 C, 0.70 V), so we derate
their 218 ps clock-to-output by 10% to 240 ps and keep their 50 ps setup and
hold. Every figure that goes through a macro is therefore an estimate.

A core cycle of 1,000 ps leaves 970 ps after the 30 ps setup uncertainty.
Taking off up to 80 ps of skew and about 50 ps of OCV on the clock and data
paths (5% of each), a register-to-register stage has about 840 ps for logic,
wire and setup. The planned stages are these.

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - stage
     - contents
     - estimate (ps)
   * - grant (to t0)
     - context-cache way compare from the pins, 2-way arbitration, grant
     - 350
   * - request crossbar (to t0 + 1)
     - up to 150 um with repeaters, bank station select and setup
     - 400
   * - bank read (to t0 + 3)
     - SRAM 240, 16-bit compare, valid and writable, register setup
     - 450
   * - return crossbar (to t0 + 4)
     - up to 130 um, 8-to-1 select, status merge, bypass
     - 400
   * - refill request
     - up to 200 um to the key table and slot cache, SRAM setup
     - 400
   * - refill return
     - SRAM 240, four-way compare, up to 225 um back to the port
     - 550

Wire delay with repeaters is about 0.33 ps/um on M6 and M7. The longest
crossbar hop thus costs about 50 ps of wire.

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
     - context-cache way compare and slot requests before stage 1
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

The scan ports have no functional budget, so the functional constraints
hold them to half their clock's period.

Every output port leaves from a register, so no path runs from an input pin to
an output pin. The exceptions are constant, ``axi_wstrb``, ``axi_wlast`` and
the unused address bits, and ``scan_out``, which is tied low until the chains
are stitched. The SRAMs need 50 ps of hold, and their address, data and enable
inputs get hold buffers where the launching register is close. Synthesis maps
to LVT and RVT cells, and repair may use SLVT up to 35% of the cells.

The design does not meet this yet. After placement with ideal clocks, run 05
has a setup WNS of -49.0 ps and a TNS of -0.44 ns at SS. After the clock
tree, global routing and repair it has -48.1 ps and -1.74 ns at SS, a hold
WNS of +0.7 ps at FF and 6.4% SLVT cells. The worst paths are the engine's
resume range into the tracker's hit compare, the tracker's entry state, and
the engine's table passes into the leaf table.

Sizing
------

The tracker is the largest unit, and ``TRACKER_ENTRIES`` is the area lever,
accepted from 16 to 48. The number of misses in flight, and so the fault rate
the block absorbs without RETRY, scales with it. Run 01 synthesized the
design per unit at 32 and at 16 entries: 81,825 and 64,041 cells, with the
tracker at 39,886 and 22,276, or about 1,100 cells an entry. The parameter is
therefore 16, the lowest accepted value and the nearest to the planned 50,000
cells. The block stays over that plan (70,181 cells placed in run 05, and
86,271 after the tree and hold repair, 12,115 of them delay cells).
Spreading the tracker's range compare over several cycles is the next area
step.
