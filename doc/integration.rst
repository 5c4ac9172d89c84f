Integration notes
=================

Illkirch-MTT is delivered as one flat hard block. It sits between the NIC's
two DMA engines on its east edge, the host interface on its north edge, the
command processor on its west edge and the register ring on its south edge.
The core is 288.36 x 144.18 um and the die 297.00 x 148.50 um, both twice as
wide as tall, and the outline has been fixed since RTL freeze. Nothing may be
routed over the block, because it uses every metal layer up to M9.

Hand-off views
--------------

``make views`` builds every view from the final database of one build
(``6_final.odb`` with its GDS, netlist and extraction) into the build
folder's ``views`` directory. Five OpenROAD sessions run in turn: one for
each corner's model, one for each mode's constraints, and a last one that
copies the GDS, netlist and SPEF and lists every view in ``MANIFEST`` with its
size and SHA-256. A session that leaves one of its views missing or empty
fails, and so does the list.

.. list-table::
   :header-rows: 1
   :widths: 12 18 35 35

   * - view
     - file
     - contents
     - how it is made
   * - GDS
     - ``mtt.gds``
     - layout with the ASAP7 standard cells merged, and the 18 memories as
       references that the chip's layout must supply (the kit has no layout
       for the ``fakeram`` and ``fakeregfile`` macros)
     - streamed by KLayout from the final DEF, copied unchanged
   * - LEF
     - ``mtt.lef``
     - outline, signal pins, VDD and VSS pins on M9, obstructions
     - ``write_abstract_lef -bloat_occupied_layers`` in the SS session
   * - Liberty
     - ``mtt_ss.lib``, ``mtt_ff.lib``
     - timing model of the ``func`` mode: input setup and hold, clock to
       output, and the clock-tree delay of ``core_clk`` and ``ring_clk``
     - ``write_timing_model``, one session per corner, on the extracted
       parasitics
   * - netlist
     - ``mtt.v``
     - routed Verilog netlist with the scan chains
     - written with the final database, copied unchanged
   * - SPEF
     - ``mtt.spef``
     - extracted parasitics
     - copied unchanged. ASAP7 has one set of extraction rules, so one file
       serves both corners.
   * - SDC
     - ``mtt_func.sdc``, ``mtt_shift.sdc``
     - clocks, port budgets, case analysis, crossing and reset-pin bounds,
       drivers, loads and derates of each mode
     - ``write_sdc`` after the committed constraints were read on the
       extracted layout, one session per mode

Each corner's model is written in a session of its own, because with both
corners loaded the fast model can take the slow corner's clock-to-output and
hide hold misses at the top. The models are also written with no driving cell on
``core_clk`` and ``ring_clk``. The committed SDC puts a ``BUFx4`` on every
input, and ``write_timing_model`` would count its delay into every arc from a
clock, so the top would read hold from a better block than the real one. The
SDC sessions keep the driving cell, because it moves the mean clock arrival
from which the port budgets count.

The committed SDC counts the port budgets from the mean clock arrival at the
registers, which a helper of the sign-off tool looks up in the layout. The
written SDC is self-contained. It names the register clock pin nearest the
mean at SS as ``-reference_pin``, so that it serves flat timing with
``mtt.v`` and ``mtt.spef``.

``make check-views`` reads the views back against the final DEF, the
netlist and the committed constraints. It checks that every LEF pin has the
DEF's layer and place on the edge that the floorplan gives its group, that
each port with a budget in the ``func`` SDC has its setup and hold or clock
to output arc to that budget's clock in both models, that the FF model's
clock to output is below the SS model's in every table (a sign that each
was written with one corner loaded), and that the written SDCs keep the
committed clocks, port delays and case settings. Ports tied to a constant or
connected to nothing in the netlist have no arc and are listed. It runs with
the own checks of ``make signoff``, and ``make check-cases`` shows it
failing on a copy with ``cmd_valid`` moved to the east edge and a setup arc
of ``rx_req_valid`` cut.

Both models carry VDD and VSS as plain input pins, not as supply pins, and
the netlist has no supply ports, which the top's tools may not expect. Run
18's views pass the check on its final database: 1,301 signal pins on their
edges and layers (north 708 on M5, east 364 on M4, south 90 on M5, west 139
on M4), 957 budgeted ports with their arcs in both models, and all 808 FF
clock-to-output tables below the SS ones. Run 18 is signed off (see the
README's status), but no release has been made from it, so the released
views are still release 1.0's.

Views are written only from the routed and extracted database. Clock latency
read before routing is too low: run 06 measured 390.7 ps at SS after
extraction for a tree that global routing had estimated at 372.9 ps in run
05. A top balanced to the earlier figure would miss hold. The views of run 06
came from an earlier version of the views script, which kept the clock
driving cell in the models, and are not for use. The release run writes the
set above.

Arcs that pass through a memory rest on the typical-only SRAM views with a
10% derate, and are estimates.

Pins
----

North and south pins are on M5, east and west pins on M4, at least two
tracks apart.

.. list-table::
   :header-rows: 1
   :widths: 16 40 10 34

   * - edge
     - signals
     - pins
     - neighbour
   * - north
     - ``axi_*``, over the gap between the leaf table and the slot cache
     - 708
     - host interface, across the NIC
   * - east
     - ``rx_req_*``, ``rx_rsp_*`` in the north half, ``tx_req_*``,
       ``tx_rsp_*`` in the south half
     - 364
     - receive-side and transmit-side DMA engines, adjacent
   * - west
     - ``cmd_*``, above the key table
     - 139
     - command processor
   * - south
     - ``ring_*`` (``ring_clk`` among them), ``core_rst_n``,
       ``ring_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[8]``,
       ``scan_out[8]``, between the key table and the south macro row
     - 73
     - register ring, reset and test control
   * - south
     - ``scan_in[7:0]``, ``scan_out[7:0]``, one pair under each chain's
       column
     - 16
     - chip scan controller
   * - southwest corner
     - ``core_clk`` on the south edge, 0.5 um east of the core's west end
       (x = 4.82 um in the die)
     - 1
     - end of the NIC's clock spine

Port budgets
------------

The budgets assume that the neighbours are close. Each is the delay that the
neighbour's side may take of the clock period, for inputs and outputs alike,
and counts from the mean ``core_clk`` or ``ring_clk`` arrival at the block's
registers. Inside the block every port signal is registered beside its pin.

.. list-table::
   :header-rows: 1
   :widths: 35 20 15 30

   * - interface
     - ports
     - clock
     - outside the block
   * - DMA requests and responses
     - ``rx_*``, ``tx_*``
     - ``core_clk``
     - 400 ps of 1,000 ps
   * - AXI4 master
     - ``axi_*``
     - ``core_clk``
     - 550 ps of 1,000 ps
   * - command port
     - ``cmd_*``
     - ``core_clk``
     - 450 ps of 1,000 ps
   * - register ring
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2.0 ns of 5.0 ns
   * - scan, functional mode
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk``
     - 500 ps of 1,000 ps
   * - scan, functional mode
     - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 2.5 ns of 5.0 ns

The drivers are ``BUFx4_ASAP7_75t_R`` and the loads 5 fF (10 fF on the AXI
outputs). The two resets are bounded to one core period from the pin, with
no hold check, because each enters through synchronizers. In the shift mode
every port has 4.0 ns of the 10 ns period.

Clocks
------

``core_clk`` (1.0 GHz) must enter at the southwest corner pin. Inside, a
trunk and a tree reach the registers and memories. ``ring_clk`` (200 MHz) is
asynchronous to ``core_clk``, enters on the south edge near the ring pins and
needs no phase relation to it. No port uses a divided clock. In the shift
mode both clocks run at 100 MHz.

Because the port budgets count from the mean arrival at the block's
registers, the chip's clock must reach the ``core_clk`` pin earlier than the
neighbours' registers by the block's insertion delay. The Liberty models carry
it as the minimum and maximum clock-tree path of each clock, and the top must
be balanced to the released models. The figures below are run 18's, measured
on its final database with the routed and extracted wires by ``make
check-targets`` (the constraints' derates on: insertion is the latest late
arrival, skew the latest late arrival less the earliest early one) and by
``make check-views``.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - routed and extracted, with OCV
     - SS
     - FF
     - run
   * - ``core_clk`` insertion delay, latest register
     - 353.1 ps (miss)
     - 262.2 ps
     - run 18, ``make check-targets``
   * - ``core_clk`` skew
     - 99.2 ps (miss)
     - 79.0 ps
     - run 18, ``make check-targets``
   * - ``ring_clk`` insertion delay, latest register
     - 143.3 ps
     - 98.5 ps
     - run 18, ``make check-targets``
   * - ``ring_clk`` skew
     - 31.8 ps
     - 28.6 ps
     - run 18, ``make check-targets``
   * - ``core_clk`` clock tree in the Liberty model, shortest to longest
     - 259.3 to 326.7 ps
     - 189.0 to 245.2 ps
     - run 18, ``make check-views``
   * - ``ring_clk`` clock tree in the Liberty model, shortest to longest
     - 88.3 to 105.1 ps
     - 63.5 to 83.3 ps
     - run 18, ``make check-views``

The specification's targets are 350 ps of insertion and 80 ps of skew, with
OCV. ``core_clk`` misses both at SS on run 18's database, and the misses are
listed in ``signoff/pending``. The latest sink at SS is the register
``tracker.leaf_write_base[17]`` (353.1 ps late) and the earliest the clock pin
of translation bank 7's SRAM (253.9 ps early); the same pair sets the skew
at FF. Run 18 uses run 16's tree script and clock layers. On run 16's
database the routed clock wires read about 60 ps more than the tree stage's
estimate, mostly because the trunk and the tree's upper nets run on M4 at
the default width where the estimate takes wide M5 wire; that breakdown was
not traced again on run 18's database.
The parent should take its balance figure from the released views.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted and
released asynchronously, in any order. The block synchronizes each one, for
assertion as well as release, in every domain that uses it. Both clocks must
therefore run while either reset is low, for at least four cycles of each
clock. A reset with a stopped clock is not seen.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - reset
     - cleared
     - kept, and what the neighbours see
   * - both pins low (full reset)
     - everything, including the configuration registers, ``event_head``,
       both sides of the ring handshake and the AXI master's outputs and
       counts; the key table is cleared by the sweep after release
     - ``axi_rready`` and ``axi_bready`` low during the reset, so the host
       interface must be reset with the block or have no transfer of the
       block outstanding. Required at power-up.
   * - ``core_rst_n`` alone
     - pipelines, context caches, tracker, reorder buffers, free map and used
       array
     - configuration, key table and the AXI master's transfer state are kept.
       A request or command can still be accepted up to the third
       ``core_clk`` edge after the pin falls, and is dropped. From the fourth
       edge the readies are low until the clearing sweep of 256 cycles after
       release ends (260 cycles after the pin rises in the testbench). A
       response can still be handed over up to the third edge and a
       completion can still pulse up to the fourth. After that, accepted
       requests and commands get no response and no completion. A transfer already offered on AXI stays offered until
       accepted, and R and B beats are taken and discarded until the
       outstanding counts reach zero, with no new read or write offered
       before then. A key-table access from the ring that the reset cuts is
       answered busy and must be sent again.
   * - ``ring_rst_n`` alone
     - the ring node; a packet in progress is lost
     - ``ring_out_valid`` is low during the reset. The core side of the
       handshake keeps its state, and a register write that reached the core
       is applied whole but not acknowledged. After release the node drops
       words that follow the reset with no idle cycle between, and starts a
       new transfer only once the synchronized acknowledge is low.

The Interface chapter (section Resets) and the Specification chapter (section
Resets) give the full effect of each.

AXI master
----------

The master reads host tables and writes fault events. The host interface
must meet these assumptions.

* Reads are single 32-byte beats (``arlen`` 0) or two-beat incrementing
  bursts of 32-byte beats (``arlen`` 1), aligned to their size. ``arid`` is
  the tracker entry, so up to ``TRACKER_ENTRIES`` reads can be outstanding,
  at most one for each ID.
* Reads with different IDs may complete in any order, and their beats may be
  interleaved. The block holds the first beat of one PTE group at a time, so
  a group whose two beats are split by a beat of another read may cache only
  four of its eight entries. No answer is wrong because of it.
* Writes are single 32-byte beats with the default size, burst and ID, one
  at a time. The block offers AW and W in the same cycle, and the host may
  accept them in either order.
* A read must return the data of every host write that completed before the
  read was issued. The driver changes its tables before it sends an
  invalidation, and the block relies on seeing the change.
* A write response means the event is visible to the driver, because the
  block counts ``event_head`` up on it. This includes a response that arrives
  while the block drains its transfers after a core reset alone.
* A transfer offered by the block stays offered until it is accepted, even
  across a core reset alone, and the host interface must keep accepting.
* Upper address bits 63 to 52 are always zero. A read response other than
  OKAY is reported to the requester as BUS_ERROR, and a write response other
  than OKAY is ignored.

Power
-----

The supplies are VDD and VSS. The block pins are the M9 stripes of the
block's mesh over their full length: 14 for each net, 1.6 um wide, running
north to south across the core, with a VDD and VSS pair every 21.6 um. The
chip grid must connect to every stripe, because the block's figures assume
each stripe is held at the supply along its length.

The block takes 2% per rail of static drop, 14 mV at 0.70 V, measured from
its M9 pins. The chip grid's drop up to those pins adds to it, so the chip
must budget its own grid to the chip's total limit less the block's 2%. Run
10's whole sign-off run measured 1.67% (11.7 mV), within that share. Run 06
had measured 4.99% before the macro supply grids were added. These figures
rest on the memory estimates below and are themselves estimates.

The memories' power is an estimate at full rate.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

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
     - 30.0 mW

The block's power comes from the activity of the testbench's workload run on
the final netlist with extracted parasitics, in the ``func`` mode at the
typical corner. Run 18's sign-off run gave 108.4 mW: 86.2 mW in the
macros as the sign-off tool counts them, 12.3 mW in the clock tree and
2.5 mW of leakage. The memory estimates make the figure an estimate. The
same run's static IR drop, with ideal supplies at the 14 M9 pin shapes of
each rail, is 1.70% on VDD (11.9 mV, at the clock-tree leaf buffer
``clkbuf_leaf_109_core_clk``) and 1.67% on VSS (11.7 mV, at ``rx_port.rob.memory``),
against 2%; it
rests on the same memory power estimates.

Test
----

The design has full scan, and the memories are not in the chains.
``scan_en`` and ``test_mode`` must be low in functional operation. In the
shift mode both are high, ``test_mode`` forces every clock gate open, and
both clocks run at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - chains
     - clock
     - pins
     - flip-flops (runs 05 and 06)
   * - 0 to 7
     - ``core_clk``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 1,686 to 1,687 each
   * - 8
     - ``ring_clk``
     - ``scan_in[8]``, ``scan_out[8]``
     - 132

Each scan flip-flop shifts through its inverting output, so a chain may
invert. ``make check-scan`` shifts through every chain of the final netlist
and prints its length and whether it inverts. No chain crosses between the
two clocks, and the tester may run them from separate sources.

What the integrator provides
----------------------------

* ``core_clk`` at 1.0 GHz at the southwest corner pin, balanced against the
  neighbours' registers by the insertion delay of the release views, and
  ``ring_clk`` at 200 MHz.
* Clocks that run through every reset, and both resets asserted together at
  power-up.
* DMA engines, host interface, command processor and ring neighbours placed
  so that their side of each port fits its budget.
* A host interface that meets the assumptions under `AXI master`_, reset
  with the block.
* VDD and VSS connected to every M9 stripe, with the chip grid's drop inside
  the chip's share.
* The layout of the 18 memory macros for the final GDS.
* ``scan_en`` and ``test_mode`` low in functional operation, and the nine
  scan chains connected to the chip's scan controller.
