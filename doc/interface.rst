Interface
=========

Illkirch-MTT sits between the NIC's two DMA engines and host memory. A DMA
engine presents a memory key and a virtual address, and the block answers with
a host physical address and a status, in request order. Translations come from
tables in host memory that the driver owns. The block reads them over an AXI4
master, caches them, and tells the driver about missing pages through an event
queue in host memory. The driver configures the block over a register ring and
invalidates translations through the command port.

All signals are active high unless their name ends in ``_n``. Every port
signal except the ring and the resets is synchronous to ``core_clk``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - signal
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 200 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous to ``ring_clk``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable and test mode; both low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - scan chains 0 to 7 on ``core_clk``, chain 8 on ``ring_clk``
   * - ``rx_req_valid``, ``rx_req_ready``
     - in, out
     - 1
     - receive-side request handshake
   * - ``rx_req_key``
     - in
     - 24
     - memory key
   * - ``rx_req_va``
     - in
     - 64
     - virtual byte address
   * - ``rx_req_len``
     - in
     - 16
     - length in bytes
   * - ``rx_req_access``
     - in
     - 3
     - access type (see below)
   * - ``rx_req_tag``
     - in
     - 8
     - requester's tag, returned with the response
   * - ``rx_rsp_valid``, ``rx_rsp_ready``
     - out, in
     - 1
     - receive-side response handshake
   * - ``rx_rsp_pa``
     - out
     - 52
     - host physical byte address, zero unless the status is OK
   * - ``rx_rsp_status``
     - out
     - 3
     - status (see below)
   * - ``rx_rsp_tag``
     - out
     - 8
     - the request's tag
   * - ``tx_req_*``, ``tx_rsp_*``
     - 
     - 
     - the same for the transmit-side read DMA
   * - ``axi_ar*``, ``axi_r*``
     - 
     - 
     - AXI4 read channels: ``arvalid``, ``arready``, ``arid[5:0]``,
       ``araddr[63:0]``, ``arlen[7:0]``; ``rvalid``, ``rready``,
       ``rid[5:0]``, ``rdata[255:0]``, ``rresp[1:0]``, ``rlast``
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - 
     - 
     - AXI4 write channels: ``awvalid``, ``awready``, ``awaddr[63:0]``;
       ``wvalid``, ``wready``, ``wdata[255:0]``, ``wstrb[31:0]``, ``wlast``;
       ``bvalid``, ``bready``, ``bresp[1:0]``
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1
     - command handshake
   * - ``cmd_data``
     - in
     - 128
     - command
   * - ``cmd_done_valid``
     - out
     - 1
     - one-cycle pulse: the command named by ``cmd_done_tag`` has completed
   * - ``cmd_done_tag``
     - out
     - 8
     - the completed command's tag
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - register ring input, on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - register ring output, on ``ring_clk``

A handshake transfers on a rising edge of its clock at which valid and ready
are both high. Once valid is high it stays high, with its payload unchanged,
until the transfer. This holds for the block's outputs and is expected of its
inputs, with one exception: a core reset drops the responses in flight, so
``rsp_valid`` and ``cmd_done_valid`` can fall without a transfer. Ready may
fall without a transfer.

Translation
-----------

Address space
^^^^^^^^^^^^^

Every key covers a 48-bit virtual space. Bits 63 to 48 of a request's address
must be zero. The space is split into 1 GB regions (``va[47:30]``) and 4 KB
pages (``va[47:12]``). Host tables map each region to a leaf table and each
page to a physical frame.

The key's index is ``key[8:0]``, which selects one of 512 key contexts. The
upper bits ``key[23:9]`` are the key's tag and must match the context.

Key context
^^^^^^^^^^^

A key context is 128 bits, written and read through the ring (`Registers`_).

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``valid``
     - the key may be used
   * - 5:1
     - ``rights``
     - one bit per access type 0 to 4, set when that access is allowed
   * - 20:6
     - ``key_tag``
     - must equal ``key[23:9]`` of a request
   * - 32:21
     - ``pd``
     - protection domain, reported in fault events
   * - 72:33
     - ``top_base``
     - physical address bits 51 to 12 of the key's top-level table
   * - 99:73
     - ``base``
     - lowest allowed ``va[47:21]`` (2 MB granules)
   * - 126:100
     - ``limit``
     - highest allowed ``va[47:21]``, inclusive
   * - 127
     - 
     - reserved, written as zero

Access types
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - ``access``
     - meaning
     - writes the page
   * - 0
     - local read
     - no
   * - 1
     - local write
     - yes
   * - 2
     - remote read
     - no
   * - 3
     - remote write
     - yes
   * - 4
     - remote atomic
     - yes
   * - 5 to 7
     - reserved, always refused
     - 

Host tables
^^^^^^^^^^^

The top-level table of a key holds 2\ :sup:`18` slots of 8 bytes, one per
region, at ``top_base * 4096``. The slot of a request is read from
``top_base * 4096 + va[47:30] * 8``.

.. list-table::
   :header-rows: 1

   * - slot bits
     - meaning
   * - 0
     - present: the region has a leaf table
   * - 51:12
     - ``leaf_base``, physical address bits 51 to 12 of the leaf table
   * - others
     - ignored

A leaf table holds 2\ :sup:`18` page table entries (PTEs) of 8 bytes, one per
page of the region, at ``leaf_base * 4096``. The PTE of a request is read from
``leaf_base * 4096 + va[29:12] * 8``.

.. list-table::
   :header-rows: 1

   * - PTE bits
     - meaning
   * - 0
     - present
   * - 1
     - writable
   * - 51:12
     - physical frame number (PFN)
   * - others
     - ignored

The block reads PTEs in aligned groups of eight (64 bytes, two AXI beats),
the group of ``va[29:15]``, and caches all present entries of the group. A
slot is read as the aligned 32-byte beat that holds it.

Checks and status
^^^^^^^^^^^^^^^^^

Each request gets exactly one response on its own port with the request's
tag. The first failing check in this table decides the status. The physical
address is ``{PFN, va[11:0]}`` for status OK and zero otherwise.

.. list-table::
   :header-rows: 1

   * - order
     - condition
     - status
   * - 1
     - the key context is not valid, or ``key_tag`` differs from ``key[23:9]``
     - 3, KEY_ERROR
   * - 2
     - ``va[63:48]`` is not zero, ``va[47:21]`` lies outside ``base`` to
       ``limit``, or ``va[11:0] + len`` exceeds 4096 (the request crosses a
       page)
     - 4, BOUNDS_ERROR
   * - 3
     - the access type is reserved or its ``rights`` bit is clear
     - 5, ACCESS_ERROR
   * - 4
     - the block has no free tracker entry, no free leaf context, or no free
       way in the region's slot-cache set for this miss
     - 1, RETRY
   * - 5
     - an AXI read for this translation returned a response other than
       OKAY. A miss that waits for its region's allocation takes that
       allocation's BUS_ERROR, also when it was accepted after the error beat.
     - 6, BUS_ERROR
   * - 6
     - the slot or the PTE is not present
     - 2, FAULT
   * - 7
     - the access writes the page and the PTE is not writable
     - 5, ACCESS_ERROR
   * - 8
     - otherwise
     - 0, OK

Status 7 is never returned. A length of zero is legal and is translated like
a one-byte access.

RETRY is answered without waiting, so a port never waits on the driver. When
a retry is caused by a full slot-cache set, the block reclaims the leaf of a
victim way at once (as an idle reclaim does, see `Idle sweep`_), so that a
later retry of the same request finds room. The slot cache has 256 sets of
four ways, and the set of a request is ``key[7:0] ^ va[37:30]``. The victim is
chosen by one round-robin pointer for the whole cache.

Misses and faults
^^^^^^^^^^^^^^^^^

A request whose translation is not cached is a translation miss. It takes a
tracker entry, or merges into the entry that already tracks its page (also
when both ports miss on one page in the same cycle). An entry fetches the
slot if needed, allocates a leaf context on the first fault in a region, and
fetches the PTE group. AXI reads use the entry's index as ``arid``.

A slot or PTE that is not present makes the entry post one fault event and
answer every request waiting on it with FAULT. The entry is then held: later
requests to the same page (for a slot fault, the same region of the same
key) are answered FAULT at once, and no new event is posted. A resume
command or an overlapping invalidation frees the entry. Before the resume,
the driver must have made the PTE or slot present in host memory; a request
after the resume is then translated.

Fault events
^^^^^^^^^^^^

A fault event is one 32-byte AXI write (one beat, ``wstrb`` all ones,
``wlast`` high) to ``event_base + (event_head mod 2^event_log2) * 32``, and
``event_head`` counts up by one when its write response arrives. Event
writes do not overlap. The block posts an event only while
fewer than ``2^event_log2`` events are unread, that is while
``event_head - event_tail < 2^event_log2``; otherwise the event waits.

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0
     - type: 1 page not present, 2 region not present
   * - 1
     - bit 0: an rx request waited; bit 1: a tx request waited; bit 2: a
       waiting access writes the page
   * - 3:2
     - tracker entry index
   * - 6:4
     - key
   * - 7
     - zero
   * - 13:8
     - ``va[47:0]`` of the page, low 12 bits zero, or for a region fault of
       the region, low 30 bits zero
   * - 15:14
     - ``pd``, zero-extended
   * - 19:16
     - ``event_head`` before this event
   * - 31:20
     - zero

Responses to a fault may leave the ports before or after the event's write
response (order free).

Bus behaviour
^^^^^^^^^^^^^

Reads are single 32-byte beats (``arlen`` 0, slots) or two-beat incrementing
bursts of 32 bytes (``arlen`` 1, PTE groups), aligned to their size. At most
one read per ``arid`` is outstanding. Reads of different IDs may be reordered
by the host, and their beats may be interleaved. Writes are single 32-byte
beats, with AXI's default size, burst and ID; the address and the data are
offered independently. ``rready`` and ``bready`` stay
high except while the block is in reset of both domains. A write response
that is not OKAY is ignored.

Commands
--------

A command is 128 bits. Bits 3 to 0 give the opcode and bits 11 to 4 a tag,
which comes back on ``cmd_done_tag`` when the command completes. Completions
are pulses with no backpressure.

.. list-table::
   :header-rows: 1

   * - opcode
     - command
     - fields
   * - 1
     - invalidate range
     - ``[35:12]`` key, ``[71:36]`` first page ``va[47:12]``, ``[107:72]``
       last page ``va[47:12]``, inclusive
   * - 2
     - resume
     - ``[35:12]`` key, ``[71:36]`` page ``va[47:12]``; bit 108 set resumes a
       region fault of region ``va[47:30]`` instead
   * - others
     - no operation
     -

``cmd_done_valid`` for a no-op is high at edge A + 2 and for a resume at edge
A + 3, where A is the edge of acceptance, also while an invalidation runs.

Only ``key[8:0]`` selects the key context for a command; the key tag is not
checked.

Invalidation
^^^^^^^^^^^^

Before it issues an invalidation the driver has changed the host tables.
From the edge at which the invalidation is accepted to its completion,
requests of the key that fall in the range are treated as translation misses
and fetch from host memory. A request outside the range is looked up as
usual, and a cached translation that the purge has not cleared answers it
without a read. Tracker entries whose PTE group or region being
allocated overlaps the range are marked stale; an AXI read issued before the
invalidation reached the tracker is fetched again, and a fill into the
translation banks is dropped while the invalidation is active. Held faults
in the range are freed. The translation banks, the slot cache and both
context caches are then purged: one probe per page group for a short range,
else every entry of each leaf that the range touches. A slot-cache way is removed only when the range
covers the whole region, so a driver that changes a region's slot invalidates
the region's whole page range.

The completion pulse comes only after every response that was looked up
before the purge has left the block, so a port whose ``rsp_ready`` stays low
also holds the completion. The rule that the bench checks is:

* a response whose handshake comes after the completion pulse never carries
  a translation that the invalidation removed, and
* a response to a request accepted after the invalidation was accepted never
  carries such a translation.

A handshake at the edge of the pulse counts as after it.

A request accepted before the invalidation and answered before its
completion may carry the old or the new translation (order free).

One invalidation is purged at a time. A second invalidation waits in the
command register, which holds ``cmd_ready`` low until the first completes;
from its acceptance it already counts as active for the rules above.
A resume is accepted and completed while an invalidation is active.

Idle sweep
^^^^^^^^^^

Each hit marks its leaf as used. Every ``sweep_period`` core cycles the
sweep visits every allocated leaf: a used leaf's age is cleared, and an
unused one's age counts up. A leaf is marked used when its leaf context is
written after the slot read, and by every hit. It also counts as used at every
pass while a miss that needs it waits for its reads, so a request is answered
whatever ``sweep_period``, ``idle_limit`` and the host's read latency are. A
leaf whose age reaches ``idle_limit`` is
reclaimed: its translations are purged from both context caches, the slot
cache and the banks, tracker entries on it are marked stale, and it is freed.
A later request to its region fetches the slot again and allocates a new
leaf. A ``sweep_period`` of zero stops the sweep. Reclaim never removes a
translation that a response after it could need: a reclaimed region is simply
a miss.

Ordering on shared resources
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - both ports request the same bank or table in one cycle
     - both are served; the ports alternate priority at each shared macro,
       so each loses at most once
   * - both ports miss on one page in one cycle
     - one tracker entry, one fetch, one event at most
   * - a hit and a fill of the same page
     - the hit returns the old entry or misses, and merges into the entry
       or, once the entry has answered, fetches again; both answers are the
       host table's at the time of the fetch (order free)
   * - a request and an invalidation of its page
     - as in `Invalidation`_
   * - a request and a resume of its page
     - a request accepted before the resume's acceptance may get FAULT; one
       accepted after the completion pulse is fetched again
   * - a ring write of a key context and a request with that key
     - a request accepted after the ring's write acknowledge uses the new
       context; earlier ones may use either (order free). The write also
       drops the key from both context caches. Cached translations of the
       key are not purged: the driver invalidates the key's range when it
       changes ``top_base``
   * - two invalidations
     - completed in order of acceptance
   * - a resume and an invalidation
     - completed in any order

Hit latency
-----------

A request accepted at clock edge ``t0`` whose ``rsp_valid`` is first high at
edge ``t0 + n`` has a latency of ``n`` cycles. A hit (a translation found in
the translation banks, after at most one context-cache refill from the key
table and the slot cache) returns in at most 10 cycles, and in 5 when nothing
delays it. The bound applies to every hit except:

* one that has an older request of its port still outstanding that was a
  translation miss,
* one after whose acceptance, and before its own response handshake, its
  port's ``rsp_valid`` was high with ``rsp_ready`` low at some edge,
* one whose key and range overlap an active invalidation.

Errors found by the checks (KEY_ERROR, BOUNDS_ERROR, and ACCESS_ERROR from
the rights) follow the same bound. Each port sustains one request per cycle
while its requests hit and ``rsp_ready`` is high, so two hits per cycle when
the ports address different banks. A port may drop ``req_ready`` for a cycle
to let a fill, a purge probe or a ring write use a macro.

After an older translation miss has been answered, the hits queued behind it
leave one a cycle. To keep later hits within the bound, a port accepts a
request only while at most 8 older responses of that port are inside the
block, or while at most 31 are inside when one of them is a translation miss
still waiting to leave (the request is then exempt). A response is inside
until its handshake. So ``req_ready`` stays low while such a backlog drains.

Registers
---------

Ring protocol
^^^^^^^^^^^^^

The ring carries packets of two 32-bit words on consecutive valid cycles of
``ring_clk``: a header, then data. Nodes are daisy-chained. A node passes
each word on two ``ring_clk`` cycles after it arrives. Packets may follow
each other with no idle cycle between.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 31:30
     - operation: 0 read, 1 write, 2 read response, 3 write acknowledge
   * - 29:24
     - hop count: 0 addresses this node
   * - 23
     - busy: set by a node that could not serve the packet
   * - 22:16
     - zero
   * - 15:0
     - register address (word address)

A read or write with a non-zero hop count is passed on with the hop count
decreased by one. One with hop count zero is served: a write is applied and
passed on as a write acknowledge with the same data; a read is passed on as
a read response carrying the register's value. The response keeps the
request's header except for the operation and the busy bit, so its hop count
is zero. A packet that this node serves leaves the ring, and its response
goes out in the first gap of two idle cycles at the node's input, so the ring
master must leave such gaps. Responses and acknowledgements pass through
unchanged. The ring master must wait for a
packet's response before it sends the next packet to this node. A packet for
this node that arrives while it is busy, or while the core is in reset or
in its clearing sweep, is passed on with its operation changed to the
response (2 or 3) and the busy bit set, and is not applied. A write to a
read-only or unused address is acknowledged and has no effect; a read of an
unused address returns zero.

Register map
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x0000
     - ``id``
     - RO
     - 0x4D54_5401
     - block identity
   * - 0x0001
     - ``status``
     - RO
     - 0
     - bit 0 clearing sweep busy (a read sees it set only if the node took
       the read just before the sweep began), bit 1 invalidation active,
       bits 15:8 tracker entries in use
   * - 0x0002
     - ``sweep_period``
     - RW
     - 0
     - core cycles between sweep passes. A write does not restart the
       count: the next pass starts once the cycles since the last pass reach
       the new value, at once if they already have. Zero stops the passes
       and clears the count.
   * - 0x0003
     - ``idle_limit``
     - RW
     - 4
     - bits 7:0, sweep passes without use before a leaf is reclaimed (zero
       acts as one)
   * - 0x0004
     - ``event_base_lo``
     - RW
     - 0
     - event queue base, physical address bits 31 to 5 in bits 31:5.
       Written only while no fault event can be posted, for example before
       the first request after a full reset.
   * - 0x0005
     - ``event_base_hi``
     - RW
     - 0
     - event queue base, physical address bits 51 to 32 in bits 19:0.
       Written only while no fault event can be posted, for example before
       the first request after a full reset.
   * - 0x0006
     - ``event_log2``
     - RW
     - 0
     - bits 4:0, the queue holds ``2^event_log2`` events. Written only while no fault event can be posted, for example before
       the first request after a full reset.
   * - 0x0007
     - ``event_head``
     - RO
     - 0
     - events posted, modulo 2\ :sup:`32`
   * - 0x0008
     - ``event_tail``
     - RW
     - 0
     - events read by the driver, written by the driver
   * - 0x0010 to 0x0013
     - ``key_data0`` to ``key_data3``
     - RW
     - 0
     - key context staging, bits 31:0 to 127:96
   * - 0x0014
     - ``key_command``
     - RW
     - 0
     - bits 8:0 key index; writing bit 31 set writes the staging registers
       into that key context, writing bit 30 set reads the key context into
       them. The acknowledge follows the table access. Reads return the
       index with bits 31:30 zero

Bits outside a register's field read as zero.

The registers of this table, the key contexts and ``event_head`` keep their
values through a core reset alone. They are reset only when both domains
are in reset.

Resets
------

Each reset is synchronized by two flip-flops in its own domain, for
assertion and release, so the clock must run while the reset is low (at
least four cycles). Both resets low together reset everything.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``core_rst_n`` low
     - A request or command can still be accepted up to the third ``core_clk``
       edge after the pin falls, and is dropped. From the fourth edge the
       readies are low until the clearing sweep ends, about 260 cycles after
       release (its 256 cycles start once the reset has passed its
       synchronizer and a further register). A response can still be handed
       over up to the third edge and a completion can still pulse up to the
       fourth. After that, accepted requests and commands get no response and
       no completion. A ring transfer already handed to the core is completed,
       except a key-table access (``key_command`` with bit 31 or 30 set)
       that has not been made when the reset asserts, which is answered
       busy and not made. The context caches,
       slot cache, translation banks, leaf contexts, tracker and reorder
       buffers are emptied. The registers and key contexts are kept. The AXI
       master keeps offered transfers unchanged until they are accepted,
       discards R and B beats of transfers issued before the reset (an event
       write completed so is still counted in ``event_head``), offers
       the data beat of an accepted write address with ``wstrb`` zero if it
       had not yet been offered, and starts no new transfer before every
       earlier one has finished
   * - ``ring_rst_n`` low
     - the ring node is reset and a packet in progress is lost; a register
       write that had reached the core before the reset is applied whole,
       any other is not applied. ``ring_out_valid`` is low during the reset.
       The core side and the registers are unchanged
