Protocol
========

Misses, faults, leaf allocation, reclaims, resumes and invalidations are a
coherence protocol between the two ports, the fault tracker, the invalidation
engine, the translation banks, host memory and the driver. Its rules are the
race rules of the Specification chapter (section Race rules) together with
rules P1 to P5 below, which the models added. We check them with two Murphi
models, run by rumur, before the tracker and invalidation RTL is written.

* ``model/mtt_messages.m`` follows the messages: misses and merges, slot and
  PTE-group reads and their beats, leaf allocation, fills, fault events,
  resumes, invalidations, the idle sweep and the set-full reclaim, with the
  driver changing host memory in between. Every step is atomic, and a message
  that its receiver's state does not expect is an error.
* ``model/mtt_pipeline.m`` follows the hit pipeline, the fill path and the
  purge cycle by cycle, with the banks, the tracker entry, the fill stations
  F1 and F2, the range registers and the reorder buffers it reads and writes,
  and only the stalls and bypasses of the Specification chapter (sections
  Hit pipeline and Invalidation).

Both run outside CI with ``make model``.

Rules as checked
----------------

A model fails on the first violated rule, when its state graph holds a state
from which the protocol cannot finish, or when a cover (a collision that the
run must reach) is never reached.

.. list-table::
   :header-rows: 1
   :widths: 16 60 12 12

   * - group
     - rule
     - messages
     - pipeline
   * - ownership
     - No two live tracker entries track the same page (M1).
     - yes
     -
   * - ownership
     - At most one entry holds a fault for a page, and at most one for a
       region, so one event is posted per held fault.
     - yes
     -
   * - ownership
     - A leaf is named by exactly one valid or pending slot-cache way, or is
       free (L1). A valid bank entry names an allocated leaf of its own
       region (L2).
     - yes
     -
   * - ownership
     - A pending way is the reservation of exactly one owner, which gives it
       back before it turns direct (I2).
     - yes
     -
   * - ownership
     - No valid way names a slot that a whole-region invalidation has
       removed, so a confirm never makes a way valid behind the slot pass
       (I2).
     - yes
     -
   * - ownership
     - The idle sweep never reclaims a leaf that a tracker entry holds (S1).
     - yes
     -
   * - data
     - A response to a request accepted at or after the acceptance edge A of
       an invalidation never carries a translation that it removed (I1).
     - yes
     - yes
   * - data
     - A response whose handshake follows the completion pulse never carries
       a removed translation, and no bank holds one after the completion.
     - yes
     - yes
   * - data
     - For a page the driver has not changed since the last completion that
       covered it, a response and a bank entry carry exactly the host table's
       mapping.
     - yes
     - yes
   * - data
     - No fill writes a removed translation after the bank pass (F1, I3).
     -
     - yes
   * - data
     - A fill is written only from both beats of one read, neither of which
       returned an error (F1).
     - yes
     -
   * - data
     - A request accepted after a resume of a page (or region) that the
       driver made present gets no FAULT, unless the driver changed it again.
     - yes
     -
   * - messages
     - A beat arrives only for an entry reading that kind of table, an AXI ID
       has one read outstanding, an entry is freed only with no read
       outstanding, a miss message finds its request, and no station or bank
       takes two words in one cycle.
     - yes
     - yes
   * - progress
     - From every state, a state with no request waiting and no invalidation
       active can be reached: every request is answered and every
       invalidation completes.
     - yes
     - yes

Progress is a rumur liveness property, so it finds deadlocks and livelocks
from which no continuation escapes. It does not find starvation by an unfair
environment (for example ports that read one bank for ever). The freed-cycle
rule of the Specification chapter (section Hit latency bound, rule 3) is what
prevents that, and the testbench measures it.

Rules added by the models
^^^^^^^^^^^^^^^^^^^^^^^^^

P1
   A resume command marks stale every tracker entry whose AXI read is
   outstanding and overlaps its page (with bit 108, its region), as an
   invalidation does (I2). The stale read answers nothing and is issued once
   more. Without this a read that the host served before the driver's table
   write answers FAULT to a request accepted after the resume. A region
   resume also turns an entry that is still allocating the region direct.
P2
   A slot read that finds the slot not present, while another entry already
   holds a region fault for that region, answers its requests FAULT and frees
   its entry without an event. Under I4 a fresh slot read and an older stale
   one of the same region can both find the slot absent.
P3
   A stale read of an entry whose region lies wholly in the active range is
   followed by a slot read, which makes the entry an I4 miss. It is not
   followed by a second read of the PTE group through the leaf context,
   because the driver may have changed the slot.
P4
   An entry whose leaf is freed under its read (set-full reclaim, the slot
   pass of a whole-region invalidation, or a sweep that took the leaf in the
   few cycles after its last check) answers nothing from that read. After
   the read's last beat it looks up its page again as a new miss:
   it merges into a held region fault, takes the I4 path, or allocates.
P5
   An I4 entry never writes its fill, even when the invalidation completes
   before its group arrives, because it holds no leaf to tag the entries with.

Message model
-------------

Each rule of the model is one message taking effect at its receiver. A
request is looked up against the slot cache and the banks and, on a miss,
merges into an entry, is answered FAULT by a held entry, takes a new entry or
is answered RETRY, all in the step that accepts it. Both ports can offer one
page in the same step, which must give one entry. An entry reserves a leaf
and a way at its slot-cache miss and reads the slot, or waits for a pending
way of its region. A present slot writes the leaf context and offers the
confirm, which ends the allocation. The slot cache takes the confirm in a
later step, turns the way valid, and the entry and its waiters read the PTE
group. The host reads a slot some time before its beat returns, and a group
when it sends the first beat, so that the second beat can arrive after the
driver has changed the table. Beats of one ID keep their order, and beats
of different IDs interleave freely.

A beat is presented to the crossbar when its read is not stale or direct
and no beat of it has returned an error. One group beat per run may return
an error, and that read answers BUS_ERROR. The crossbar holds a presented
first beat, and the last beat of the read whose first beat it holds drops
it, presented or not. A presented last beat writes the group from both
beats under F1, or only its own half when another read's first beat has
taken the crossbar's place in between. The last beat answers the waiting
requests (F2) or issues the read again when it is stale. A page that is not
present makes the entry hold and post its event in the same step.

The driver changes one PTE (to another frame or to not present) or one slot
at a time, and starts a new change only after an invalidation has removed
the last one. It invalidates any range within one region, or both regions,
that covers a changed page. It resumes a page or region after its event, or
right after making it present, before any event has arrived.

The idle sweep may pick as its victim any leaf named by a valid way that no
tracker entry holds, at any step while no invalidation is active, which covers
every interval and age. An entry holds its leaf from the reserve until the
slot cache takes its confirm, and an entry that took a leaf holds it until its
group read is back. The engine takes the victim in a later step when no
invalidation is active, and drops it if an entry has taken the leaf by then.
The model makes that last check and the kill one step. An entry that takes the
leaf in the few cycles between them in the design restarts as under a set-full
reclaim, which the model does check: a set-full miss reclaims the victim's
leaf in its own step when the engine is free, whether an entry holds it or
not.

An invalidation is accepted and marks the tracker in one step (I2). An owner
whose slot read overlaps the range turns direct and gives its way and leaf
back when its stale beat arrives, and its waiters start again from the
reserve. An entry whose confirm is offered no longer counts as allocating, so
a mark finds it as a non-owner. Only a range over its whole region then turns
it direct, and the confirm goes out as a release. Waiting entries of a wholly
covered region turn direct at once. A region resume redirects an owner in the
same way, while a page resume only marks reads in flight. The purge is one
step: the slot pass frees the leaf of every region wholly in the range (P4 for
its entries), the bank pass clears the range, and every request accepted and
not yet answered is marked. The completion follows when all marked requests
have left (step 6 of the Specification chapter, section Invalidation).

.. list-table:: Sizes of the message model
   :header-rows: 1

   * - item
     - design
     - model
   * - ports and outstanding requests
     - 2, 32 each
     - 2, 1 each
   * - tracker entries
     - ``TRACKER_ENTRIES``
     - 2
   * - leaf contexts
     - 512
     - 2
   * - slot-cache ways in the set of the key's regions
     - 4
     - 1
   * - keys, regions
     - 512, 2\ :sup:`18` per key
     - 1, 2
   * - pages in a PTE group, beats
     - 8, 2
     - 2 pages in 2 beats (region 0), 1 page in 1 beat (region 1)
   * - mappings of a page
     - any PFN or not present
     - ``MapA``, ``MapB`` or not present
   * - host table changes
     - any
     - 1 per run
   * - group beats with an error
     - any
     - 1 per run, on a read that can fill

Page 0 and region 1 start unmapped, so that a resume scenario needs only one
change. Page 1 starts mapped, and its PTE travels in the second beat. A
single way for two regions makes every miss to the other region a set-full
miss.

The message model leaves out the context caches as separate state (they are
copies of the slot cache and change with it in one step here), keys, rights,
bounds and access errors, errors on slot reads, a full event queue, the order
of event writes against responses, a second invalidation waiting in the
command register, the generation number (with one group per leaf it makes the
same fills stale as the stale mark), leaf exhaustion (not reachable with two
leaves and one way), the used array and reset.

Pipeline model
--------------

The pipeline model changes state once per clock edge. At each edge it takes
a request or none on each port, an AXI beat or none, and at most once per run
the driver's change of page 1 together with the acceptance of an
invalidation of page 1 alone or of the whole group. It follows the edges of
the Specification chapter.

.. list-table:: Edges in the pipeline model
   :header-rows: 1

   * - edge
     - request accepted at t0
     - invalidation accepted at A
   * - t0, A
     - input register, then arbitration for the bank
     - command register
   * - t0 + 1
     - grant register, or the request stays and its port takes nothing for
       a cycle
     - first broadcast station
   * - t0 + 2, A + 2
     - SRAM inputs: the bank is read at this edge
     - tracker range register, stale marks (I2)
   * - t0 + 3, A + 3
     - bank result register
     - range registers of both ports
   * - t0 + 4
     - output register, after the range compare that may make it a miss
     - waiting for empty fill stations, slot pass, bank pass
   * - t0 + 5
     - response handshake (``rsp_ready`` is always high), or the miss goes
       over the miss station
     - drain, completion

A miss reaches the tracker one station later, and its completion reaches the
reorder buffer one station after the tracker answers. Beats land in the AXI
input register and then in F1, which collects the group. A complete group
answers its requests (F2) and moves to F2, where it waits for a freed cycle at
both banks. F1 is emptied at the last beat of every read, stale or not, so a
group is only ever written from both beats of one read. Beat errors and the
reads of other entries, which can come between the two beats, are checked in
the message model. F1 is checked at that write: the entry is not stale, the
generation read at issue equals the leaf's, and the ports' range registers
hold no active invalidation. A group that fails is dropped at once. A fill or
probe that finds a port reading a bank waits and lowers ``req_ready`` on both
ports for the next cycle. The probe goes before a waiting fill. The entry is
freed when its group is written or dropped, and a miss to its page in the
meantime is answered RETRY.

.. list-table:: Sizes of the pipeline model
   :header-rows: 1

   * - item
     - design
     - model
   * - outstanding requests
     - 32 per port
     - rx 2, tx 1
   * - translation banks
     - 8
     - 2, one page each, written in one freed cycle
   * - tracker entries, leaves
     - ``TRACKER_ENTRIES``, 512
     - 1, 1
   * - invalidations
     - any
     - one per run, over page 1 (page 0 would mirror it)
   * - requests after completion
     - any
     - none, since the banks are checked instead

The pipeline model leaves out faults, slots, leaf allocation and reclaims
(the message model's), context-cache refills, ring writes, ``rsp_ready`` low,
more than one tracker entry (so at most one group is in the fill stations),
the probe's separate read and clear cycles, and the one-station difference
between the north and south banks.

Runs
----

``make model`` (or ``make -C model``) generates the C of each model with
``rumur --threads 4 --pack-state off --deadlock-detection stuck``, compiles it
with ``cc -O2 -mcx16 -pthread`` into ``build/model/``, runs it under a limit
of 300 s (``TIMEOUT``) and fails if a model reports an error, runs out of
time or crashes. The figures below are from one run of that command on 4
threads at commit 1e18bdf, which took 5 min 4 s in all, C generation and
compilation included.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``mtt_messages``
     - 3,503,503
     - 12,976,967
     - 147 s
     - no error, all 12 covers reached
   * - ``mtt_pipeline``
     - 716,965
     - 1,395,968
     - 127 s
     - no error, all 6 covers reached

The message model was cut down to fit five minutes: one outstanding request
per port, one table change and one error beat per run, changes only to
``MapB`` or not present, and no range that covers one region partly and the
other wholly. Two outstanding requests on rx, or two changes per run
(``CHANGE_COUNT`` 2), already took a smaller model without the confirm
step, the sweep's holds and error beats past that limit or close to it.
With two changes the present model searched about 54.2 million states in
943 s on 4 threads, with no failed invariant or assertion and all 12 covers
reached. Its liveness check had then proved about 3 million of them after 8
more minutes and was stopped. Two outstanding requests on rx have not been
run on it.

With one change, the model leaves out every sequence in which the driver
changes the tables a second time while something of the first change is still
live: a read issued again after the first invalidation, a fill or a held fault
of the first change, or a page that a resume made present and the driver then
remaps. The rules for these are the same as for the first change, but their
interleavings are no longer searched. To check them, set ``CHANGE_COUNT`` to 2
and run the model alone with a larger ``TIMEOUT``, which must allow for a
liveness check far longer than the search.

What the models catch
^^^^^^^^^^^^^^^^^^^^^

Each deliberate fault sits behind a constant that is false in the
committed file. Setting one to true makes ``make model`` fail. The results
below are from the present model files, each run alone on 4 threads. With
4 threads the count at which a model stops differs a little from run to
run.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - constant
     - fault
     - result
   * - ``BUG_REFETCH_STALE`` in ``mtt_messages.m``
     - A read issued again while its invalidation is active is stale again.
       A miss accepted before the purge then never gets its answer, and the
       completion waits for it (row S2 of the Design review chapter).
     - liveness property violated after 1,403,353 states and 144 s with
       ``ERROR_COUNT`` 0. With one error beat the liveness check is still
       running at the 300 s limit (and was stopped after 6 minutes), so
       ``make model`` fails on the limit instead
   * - ``BUG_CONFIRM_OF_DIRECT`` in ``mtt_messages.m``
     - The confirm of an entry that a mark over its whole region turned
       direct still goes out as a confirm (the tracker before the mend of
       rule I2). The slot pass has already read the set with the way
       pending, so the old leaf stays valid after the completion.
     - ``no valid way names a slot that an invalidation has removed`` after
       67,917 states and 1 s
   * - ``BUG_SWEEP_IGNORES_HOLDS`` in ``mtt_messages.m``
     - The sweep ignores the leaves that entries hold (the design before the
       mend of rule S1).
     - ``idle sweep reclaims a leaf that a tracker entry holds (S1)`` after
       1,910 states
   * - ``BUG_SWEEP_VICTIM_UNCHECKED`` in ``mtt_messages.m``
     - The pass checks the holds, but a waiting victim is not checked again
       when the engine takes it.
     - the same assertion after 7,498 states
   * - ``BUG_FILL_ACROSS_READS`` in ``mtt_messages.m``
     - The tracker sees a first beat's error a cycle late and presents the
       next beat, and the crossbar pairs its held first beat with any
       presented second beat of the group and keeps it until one comes (the
       design before the mend of rule F1).
     - ``fill written from a read with an error beat (F1)`` after
       1,870 states. With that assertion taken out, ``fill written from beats of
       two reads (F1)`` after 8,381 states
   * - ``BUG_CHECK_AT_F1_ONLY`` in ``mtt_pipeline.m``
     - F1 is checked when the group leaves F1, not at the bank write, and
       the purge does not wait for empty fill stations (the design before
       row R2's fix).
     - ``stale translation written after the purge`` after 119,609 states
       and 2 s

We also ran the models with single rules removed, to see that each rule is
needed. The files were changed by hand for these runs and are not kept. The
message model's rows were run with two changes per run, before it had the
confirm step, the sweep's holds and error beats, and have not been repeated
since. The pipeline model has not changed since its rows were run. The last
three rows are from the present message model.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - change
     - model
     - result
   * - stale mark compares with the entry's own page only (row R2)
     - messages
     - an old translation after completion (C3)
   * - resume does not mark reads in flight (no P1), page and region
     - messages
     - FAULT after the resume (C1, C2)
   * - no I4, or no P3
     - messages
     - old translation for a request accepted after A (C4)
   * - no P2
     - messages
     - two region faults held for one region (C5)
   * - completion without the drain of step 6
     - both
     - old translation after completion (C7)
   * - a slot change removed by a range over part of its region
     - messages
     - old translation after completion (C11), which is why the driver must
       invalidate the whole region
   * - range compare in the cycle to t0 + 3 (or earlier)
     - pipeline
     - old translation for the request accepted at A (C8)
   * - every read issued again while the tracker holds the range is stale
     - pipeline
     - liveness property violated (C6)
   * - no wait for empty fill stations, F1 still at the bank write
     - pipeline
     - no error (688,928 states)
   * - wait for empty fill stations, no F1 at the bank write
     - pipeline
     - no error (779,451 states)
   * - an owner that a mark turned direct goes on without releasing its
       pending way
     - messages
     - ``a pending way is the reservation of exactly one owner`` after 922
       states
   * - a mark over part of the region, or a region resume, still turns an
       entry with an offered confirm direct (the allocation ending when the
       slot cache takes the confirm, as before the mend of rule I2)
     - messages
     - no error (3,552,433 states). The confirm then goes out as a release,
       which is safe. The design's fault needs a confirm that the slot cache
       has taken before its result reaches the entry, two steps that the
       model makes one.
   * - ``BUG_FILL_ACROSS_READS`` with both F1 assertions taken out
     - messages
     - no error within 300 s. The old first beat that the crossbar can
       still pair is always page 0's, which is not present before the one
       change, so the bank checks cannot tell it from the right one.

The two pipeline rows that end in no error show that I3 and F1 at the bank
write each close row R2's race alone. We keep both: the generation in F1 also
covers a leaf that is reclaimed and allocated again while a group for it is in
F2, which the pipeline model leaves out.

Findings and decisions
----------------------

The models found three gaps in the rules of the Specification chapter, which
P1 to P3 close. P1 came from a resume that freed nothing because the entry
was still reading, P2 from two slot reads of one region under I4, and P3 from
a stale read that I2 issued again through a leaf whose slot had changed. They
also confirmed two choices that have no slack: the port compares the range
in the cycle to t0 + 4, one edge after the range arrives at A + 3, and the
driver must invalidate a whole region after changing its slot.

Three parts of the message model are there for rules I2, S1 and F1. The
confirm is a step of its own, because a mark can fall between the confirm
and the slot cache taking it. The sweep is checked by an assertion, because
the progress property only asks that some continuation answers a request,
so it cannot tell a sweep that starves a slow read from a correct one. And
group beats can return an error. The faults that the mends of these rules
removed from the design are deliberate faults above, except an allocation
that ended only when the slot cache took its confirm, which the model cannot
tell from the mended rule (table of single rules). The models find no error
in the rules as they stand.

We decided the following where the earlier chapters leave a choice.

* An entry whose leaf is freed under its read restarts as a new miss (P4),
  and an I4 entry never fills (P5).
* The set-full reclaim is checked as if it could reclaim any valid leaf at
  any time, and the sweep any valid leaf that no entry holds, so no ageing
  setting can make a reclaim unsafe.
* A held entry posts its event at once. Whether an event of a hold that an
  invalidation freed is still written does not matter to the protocol: a
  resume that finds no held entry does nothing.
* At a freed cycle the probe goes before a waiting fill. With I3 no fill of
  the range can wait there, so the order only matters without it.
* In the pipeline model, a new miss to the page of an entry that has
  answered and waits only for its fill is answered RETRY. This is a
  simplification of the model, not the design, which gives such a miss a new
  entry that fetches again (Specification, Race rules M1).

Testbench cases
---------------

Each counterexample is a directed case of the bench's ``protocol`` run.
Pages are named by their group g (pages 8g to 8g + 7, beat 0 holding 8g to
8g + 3 and beat 1 holding 8g + 4 to 8g + 7). The host model must be able to
serve a read with the data it held when it accepted the AR, after the driver
has changed the table.

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - case
     - scenario at the ports
     - expected
   * - C1
     - The PTE of page 8g is not present. An rx request to 8g misses, and the
       host accepts the AR for group g, keeps the old data and holds R. The
       driver writes the PTE present and sends a resume of 8g, which
       completes. A tx request to 8g is accepted. The host then returns both
       beats.
     - rx gets FAULT or OK, and tx gets OK with the new PFN. A second AR
       with the same ID follows the old beats (P1).
   * - C2
     - As C1, but the slot of the region is not present, the host holds a
       slot AR, and the resume has bit 108 set.
     - tx gets OK with the new PFN after a second slot AR (P1).
   * - C3
     - Page 8g + 5 is mapped to N0. An rx request to 8g misses, and the host
       returns beat 0 and holds beat 1 with the old data. The driver remaps
       8g + 5 to N1 and invalidates 8g + 5 alone. The host returns beat 1
       after the acceptance, before or after the probe. A request to 8g + 5
       follows the completion pulse.
     - rx gets OK for 8g, and the request to 8g + 5 gets N1, never N0
       (row R2).
   * - C4
     - A region is mapped and a miss to page P in it has its group AR
       accepted. The driver clears the slot and invalidates the whole
       region. A tx request to P is accepted after A and merges. The host
       returns the old group.
     - tx gets FAULT after a slot AR that follows the old beats (P3).
       Requests to the region after the completion get FAULT, with one region
       event.
   * - C5
     - The slot of a region is cleared and the whole region invalidated.
       Two pages of the region miss, one accepted before A with its slot AR
       held by the host and one after A. The host returns both slot reads as
       not present.
     - both FAULT, one region fault event (P2).
   * - C6
     - An rx request to page P misses with its AR accepted and R held, and an
       rx request to page Q hits behind it. The driver remaps P and
       invalidates P. The host returns the old group after A + 2, and the
       second read of P while the invalidation still waits.
     - P gets the new PFN, Q its response after P, then the completion
       pulse. The same with every read delayed to the limit of the host
       model (row S2).
   * - C7
     - An rx request to page P hits the old translation in the cycles just
       before A, and ``rsp_ready`` is low until well after the bank pass.
     - ``cmd_done_valid`` only after that response's handshake (step 6).
   * - C8
     - Page P is in the banks with its old PFN. The driver remaps P, and the
       invalidation of P and an rx request to P are accepted at the same
       edge A.
     - the request is a miss (an AR for P's group follows) and gets the new
       PFN.
   * - C9
     - An rx request to page P misses. The host returns both beats of its
       group so that the group reaches F2 one or two edges before A, while
       both ports stream hits to the banks so that the fill waits for a freed
       cycle. The driver remaps a page of the group and invalidates it.
     - no old translation after the completion pulse, and none for a request
       accepted after A.
   * - C10
     - A miss to page P has its group AR accepted. Another region's miss in
       the full set reclaims P's leaf before the host returns the beats. In
       a second case the host holds the beats across passes of the idle
       sweep, with ``sweep_period`` 64 and ``idle_limit`` 1.
     - With the full set, P answered from a new slot AR and group AR (P4),
       and no later hit on the old leaf's entries. With the sweep, P answered
       from its first group AR with no slot AR, and the leaf reclaimed once
       P's entry is done.
   * - C11
     - Page P of a region hits. The driver points the region's slot at
       another leaf table and invalidates P alone. A request to P follows the
       completion. The driver then invalidates the whole region, and another
       request to P follows. Both tables give P the same PFN, because the
       reference model does not accept the old table after P's invalidation,
       so the host's reads tell which table was used.
     - The first request reads P's group from the old table with no slot AR,
       because a range over part of a region keeps its slot-cache way. The
       second reads the slot and then the new table.

Races in the race run
^^^^^^^^^^^^^^^^^^^^^

The bench's ``race`` run races fills, leaf allocations, resumes and
invalidations on two regions of one key and checks every response against
the reference model. Its directed parts hold a group read across a one-page
invalidation of that group, hold a slot read across an invalidation of the
region being allocated, time group fills against the purge of another group,
and send a resume while an invalidation waits for its drain. A random part
follows.

Sign-off builds the bench without looking inside the design, and the netlist
runs have no internal names. The race counts therefore come from a probe that
only ``make bench-races`` binds into the bench (``tb/mtt_race_probe.sv``). It
reads the design's registers rather than the stimulus, prints a ``FIGURE``
line for each race and fails the run when a count is zero. The counts below
are from ``make bench-races`` on the RTL of commit 7567186 (seed 1, 18,841
cycles).

.. list-table::
   :header-rows: 1
   :widths: 28 56 16

   * - figure
     - counted when
     - count
   * - ``race_fill_in_flight``
     - A mark leaves the engine while a tracker entry waits for the PTE
       group of an overlapping group, or a beat of such a group is in the
       tracker's fill register or held in the crossbar.
     - 22
   * - ``race_allocation_in_flight``
     - A mark leaves the engine while an entry holds a pending way for a
       region that the range overlaps.
     - 5
   * - ``race_purge_after_fill``
     - The engine starts a bank pass with empty fill stations after
       ``fill_busy`` was high during its wait (step 4 of the Specification
       chapter, section Invalidation).
     - 6
   * - ``race_resume_in_drain``
     - A resume is decoded while the engine waits for the drain.
     - 11

``make bench-race-cases`` runs the same build on copies of the RTL in which a
sed script from ``tests/cases`` breaks one race rule. It passes only when the
race run fails on a response that the reference model rejects. In
``race_mark_ignored`` the mark no longer makes a read in flight stale (I2), so
its old data answers the requests that wait on it. On the RTL of commit
7567186 the race run fails with 2 wrong responses, both from tx requests that
were accepted after A and merged into a held group read:

.. code-block:: text

   ERROR cycle 1988 model: tx tag 10 key 055409 va 0000000040012000 len 8
     access 0 accepted 1895: got OK 0080012002000, expected OK 0080012003000

Two other cases were tried and are not kept, because the race run does not
reliably fail on a response.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - broken rule
     - race run
   * - F1 at the bank write: a fill is written whether its read is stale or
       its group lies in an active range
     - 1 error on the RTL of commit d1e36b6 (a request accepted during the
       invalidation of its page hit a translation that such a fill wrote),
       none on 7567186. Most likely the purge's wait for the fills (I3) and
       the read that is issued again, which rewrites the group before the
       completion, hide it, but this was not traced.
   * - I3: the bank pass starts without waiting for the fill stations
     - no wrong response on d1e36b6, because F1 at the bank write still
       drops every fill in the range, as in the pipeline model's last two
       single-rule runs above. The run fails only because
       ``race_purge_after_fill`` falls to zero.
