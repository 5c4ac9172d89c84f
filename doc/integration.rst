Integration notes
=================

Illkirch-MTT is delivered as one flat hard block. It sits between the NIC's
two DMA engines on its east edge, the host interface on its north edge, the
command processor on its west edge and the register ring on its south edge.
In run 05 its core is 288.36 x 144.18 um and its die 297.00 x 148.50 um,
both twice as wide as tall. The outline follows the synthesized area, so it
is final only with the RTL, and the LEF gives it. Nothing may be routed over the block, because it uses every
metal layer up to M9.

Hand-off views
--------------

The Makefile builds every view from the routed database of one clean build
(``make views``, into ``build/mtt/views``). The views of run 05 come from a
database whose detailed routing was stopped after its first pass, so they
carry its routing violations and are not for use.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - view
     - contents
     - note
   * - GDS
     - layout of the block with the ASAP7 standard cells merged
     - The installed kit has no layout for the ``fakeram`` and
       ``fakeregfile`` macros. The 18 memories appear as references that
       the chip's layout must supply.
   * - LEF
     - outline, signal pins, supply pins on M9, obstructions
     - abstract for chip placement and routing
   * - Liberty
     - timing model of the block, one file per corner (SS and FF), each
       written in a session of its own
     - arcs through the memories are estimates, because they rest on
       typical-only SRAM models with a 10% derate
   * - netlist
     - routed Verilog netlist with the scan chains
     - for chip simulation, equivalence and timing
   * - SPEF
     - extracted parasitics (one set of extraction rules serves both
       corners)
     - for flat chip timing
   * - SDC
     - constraints of the two modes, ``func`` and ``shift``
     - clocks, port budgets, the crossing and reset-pin bounds and their
       reasons

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - edge
     - signals
     - neighbour
   * - north
     - ``axi_*`` (708 pins)
     - host interface, across the NIC
   * - east
     - ``rx_req_*``, ``rx_rsp_*`` in the north half, ``tx_req_*``,
       ``tx_rsp_*`` in the south half (364 pins)
     - receive-side and transmit-side DMA engines, adjacent
   * - west
     - ``cmd_*`` (139 pins)
     - command processor
   * - south
     - ``ring_*``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (89 pins)
     - register ring, reset and test control
   * - southwest corner
     - ``core_clk``
     - end of the NIC's clock spine

The port budgets assume that the neighbours are close. A DMA engine has
400 ps of the 1,000 ps cycle outside the block, the host interface 550 ps, the
command processor 450 ps and the ring 2.0 ns of its 5.0 ns. Inside the block
every port signal is registered beside its pin.

Clocks
------

``core_clk`` (1.0 GHz) must enter at the southwest corner pin. Inside, a trunk
and a tree reach the registers with an insertion delay of at most 350 ps, and
the Liberty model is to carry the measured figure. No clock tree has been
built yet, so insertion delay and skew are not measured. The port budgets
count from the mean clock arrival at the block's registers. The chip's clock
must therefore reach the ``core_clk`` pin earlier than the neighbours'
registers by that insertion delay. ``ring_clk`` (200 MHz) is asynchronous to
``core_clk`` and needs no phase relation to it. No port uses a divided clock.
In the shift mode both clocks run at 100 MHz.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted and
released asynchronously, in any order. The block synchronizes each one, for
assertion as well as release, in every domain that uses it. Both clocks must
therefore run while either reset is low, for at least four cycles of each
clock. A reset with a stopped clock is not seen.

Both resets low together reset everything, including the registers and key
contexts, and must be used at power-up. A core reset alone keeps the
configuration and finishes every AXI transfer the block has started. A
key-table access on the ring that a core reset cuts is answered busy and must
be sent again. A ring reset alone touches only the ring node. The Interface
chapter (section Resets) gives the full effect of each.

The AXI master forgets its outstanding transfers only in a reset of both
domains, and it holds ``axi_rready`` and ``axi_bready`` low during it. The
host interface must therefore be reset with the block, or must have no
transfer of the block outstanding, whenever both resets are asserted.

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
block's mesh, over their full length. The chip grid must connect to every
stripe, because the block's figures assume each stripe is held at the supply
along its length.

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

The estimates are at full rate. The cells' power is to be measured from the
testbench's sustained workload, and it has not been measured yet.

The block's own static drop is at most 2% per rail, 14 mV at 0.70 V, measured
from its M9 pins. It has not been measured yet, because the block is not
routed. The chip grid's drop up to those pins adds to it, and the chip must
budget its own grid to the chip's total limit less the block's 2%.

What the integrator provides
----------------------------

* ``core_clk`` at 1.0 GHz at the southwest corner pin, balanced against the
  neighbours' registers as described under `Clocks`_, and ``ring_clk`` at
  200 MHz.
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
  scan chains (eight on ``core_clk``, one on ``ring_clk``) connected to the
  chip's scan controller.
