=================
Integration notes
=================

The port is delivered as the hardened top level ``tl_port``, which contains
four placed copies of ``tl_link``. It sits between the fabric on its west edge
and four abutting link adapters on its east edge, and joins the chip's
register ring on its north edge. The chip holds eight ports. The behaviour is
given in the Transaction layer specification and the ports in the Transaction
layer interface.

System requirements
===================

The reorder buffer is correct only under two requirements on the system.

* One sending transaction layer, the switch side's, numbers the whole receive
  sequence of the port. Two senders would leave gaps that hold the reorder
  head for ever and put two flits with one sequence into one bank row.
* Each switch plane keeps the order of its link. Go-back-N then delivers each
  link in order, so the flit that the reorder head waits for is always at the
  front of its link's buffers or still on the link.

The port cannot detect a breach of either requirement.

Peer duties
===========

The peer is the switch side's transaction layer, not another ``tl_port``. It
follows the link protocol of the specification, with at most 256
unacknowledged data flits on each link and duplicates acknowledged rather than
NAKed. A NAK from the port may come many cycles after the flit that it
answers, because the port holds the NAK of a flit dropped on a full
``rx_fifo`` until that FIFO is empty. In addition the peer must do the
following.

* Grant destination credits as cumulative 16-bit totals, one credit for each
  flit of that destination that it has taken, starting right after link
  initialization.
* Repeat the total of each destination at least once in 256 cycles on some
  link, so that a lost total is repaired without new traffic.
* Count as returned, in its first total after the port's reset and in every
  total after it, each flit that it took from the port before the reset.
* Withhold a destination's first total after the INIT exchange until every
  flit that the port sent to that destination before its reset has left the
  destination's buffer. The first total sets the port's zero point, and the
  port then sends up to ``CREDIT_LIMIT`` flits on it, so a buffer that still
  held flits from before the reset would overrun.
* Restart a link on which a CRC-good INIT with ack[10] = 0 arrives while the
  link is initialized, because the port has been reset. The peer empties its
  window, whose flits count as lost in flight at the reset, restarts its
  ``lseq`` at 0, takes the INIT's ``lseq`` as its expected ``lseq`` and the
  INIT's sequence as the port's announced sequence, and runs the exchange
  again. A CRC-good INIT with ack[10] = 1 on an initialized link is answered
  with one control flit.
* Answer the port's INIT on each link with its own INIT, carrying ``lseq`` 0
  and its next transmit sequence. That sequence is the same on all links, so
  the peer sends no new data until it has announced it on all of them.
* Take the port's announced sequence from the first link to come up after the
  port's reset, and ignore the announcements of links that come up later, as
  the top does with the peer's. A link outside ``LINK_ENABLE`` that comes up
  after data has flowed announces the next transmit sequence of its time.

For the full receive rate the peer sprays its sequence round-robin over the
four links, so that each link carries one fixed residue and the reorder banks
never conflict.

Link adapter
============

Each adapter abuts its partition's east pins through the top's port buffers.
It has its own reset, which need not come with the port's, and it may be
reset alone in mid-traffic. The two sides learn of each other's
reset from the up levels (specification, section Up levels), and the adapter
must do the following.

* Drive ``lnk_adapter_up`` from a register, 0 while its own reset is active
  and 1 once it is ready to count and grant credits.
* Register ``lnk_port_up`` before use. While it is registered as 0, clear its
  count of credits toward the port and discard the flits that it holds
  toward the port. When it falls, the adapter and the link discard every
  flit in flight in both directions, as a link retrain does.
* Grant its full transmit buffer depth on ``lnk_tx_credit`` after
  ``lnk_port_up`` is registered as 1, one pulse a cycle, and then one credit
  for each flit that it frees. It holds no more than 255 credits outstanding
  toward the partition.
* Send a flit on ``lnk_rx_valid`` only on a credit from ``lnk_rx_credit``
  received while both levels were up. A flit without a credit is an adapter
  fault.
* Deliver every flit that it receives, damaged or not, because a flit lost
  outright also loses its link credit until the next reset of either side.

The partition grants ``LINK_RX_CREDITS`` (8) after it has registered
``lnk_adapter_up`` as 1 and one more credit for each flit that it captures,
from the edge after the capture, whatever becomes of the flit. To keep the
receive direction at one flit a cycle the adapter drives the flit that uses a
credit at most 7 edges after the edge that drove the credit pulse (T = 7 in
the specification, section Credit round trips). To keep the transmit
direction at one flit a cycle it grants enough credits on ``lnk_tx_credit``
to cover its loop, to which the partition adds five cycles from a credit
pulse at its pin to the flit that uses it.

When the adapter is reset alone, the flits that it held and those in flight
are lost. The port's go-back-N sends the lost data flits again after a NAK
or on its replay timer, and the peer does the same for the port's receive
direction, so nothing beyond the flits in flight is lost.

Macros
======

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Macro
     - Count
     - Use
   * - ``fakeram_256x64``
     - 8
     - Window data, two in each partition (bits [63:0] and [127:64])
   * - ``fakeram7_256x34``
     - 4
     - Window tag and check bits, one in each partition
   * - ``fakeregfile_128x64``
     - 8
     - Reorder banks in the top, two in each bank

The port holds 20 macros, where the requirements' macro list gives one
256x128 macro in each partition and 16 in all. The list is not met as
written, and this difference stands. A turned ``fakeram_256x128`` has no pin
that the router can reach in this kit, and an upright one needs a partition
86.4 um tall, which breaks the 3:1 shape and the 54% starting utilization
and about doubles the top (specification, section Floorplan).

Reorder macros
==============

The read registers of the reorder banks serve as the first skid entry behind
a read, so each ``fakeregfile_128x64`` must hold its read data while
``ren_in`` is low. The project's behavioural model of the macro does so, and
a macro view that replaces it must do the same.

Register ring master
====================

The ring passes the eight ports in a daisy chain, leaving each on
``ring_out_*`` and entering the next on ``ring_in_*``. A node is addressed by
its hop count from the master, so node n (0 to 4) of port p along the ring,
counted from 0 at the master, takes a request sent with B0 = 5p + n.

The master keeps one frame on the ring at a time. It sends the next frame only
after the response, or a request that no node took, has come back to it. For
up to four ``ring_clk`` cycles after ``rst_n`` rises a node may still answer
with error, and the master then repeats the access.

A ring node takes its first byte at the fifth rising edge of ``ring_clk``
after ``ring_rst_n`` rises, and at the sixth if its synchronizer's first
register resolves late. The master's first frame after a ring reset must
therefore start with a byte sampled at the sixth edge or later. Bytes sampled
earlier may be ignored, and a frame that loses its first bytes gets no
response.

Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous and each is held low for at
least four cycles of the slower clock, ``ring_clk`` (40 ns). Both clocks run
while a reset is low, because all registers but the synchronizers reset on a
clock edge. Each reset reaches its logic at the third rising edge of its
clock after the pin falls and releases it at the fifth after the pin rises
(specification, section Clocks, resets and modes). A transfer that the port
takes at the first two edges after the pin falls is lost in the reset. The
two resets may be asserted together or alone and released in any order. What
each does alone is given in the specification, section Reset of one domain
alone.

The partitions and the top may leave reset any number of cycles apart, as
may a link adapter and its partition, because every credit loop across
their boundaries waits for both up levels. Each reset of a level must last
at least three cycles of ``clk`` at its logic, which the 40 ns minimum gives
many times over. A shorter pulse on ``rst_n`` is not supported.

In ``shift`` mode ``scan_mode`` holds both synchronized resets inactive. The
synchronizer still passes a low pin on, and keeps its output low for four
edges after the pin rises, so a reset pin that was low in ``shift`` mode must
be high for at least five edges of its clock before ``scan_mode`` falls.

When the port's core is reset the adapter and the link discard every flit in
flight in both directions, including the flits held in the adapter, as a
link retrain does (section Link adapter). Without this an INIT sent before
the reset cannot be told from a fresh one (specification, section Model
checking).

The port does not support a reset of the peer alone. Any reset of the switch
side must come with a core reset of the port, because the port's partitions
answer an INIT on an initialized link with one control flit and otherwise
ignore it. A reset of a link adapter alone is supported.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Source and use
   * - ``clk``
     - 909 ps
     - The fabric clock, shared with the fabric and the link adapters
   * - ``ring_clk``
     - 10 ns
     - The register ring's clock, shared by the eight ports, asynchronous to
       ``clk``

Both clocks enter the top level and are passed to each partition. In
``shift`` mode both run at 10 ns. All crossings between them are inside
the ring nodes, through two-register synchronizers.

Pins
====

The pins of each level are on the edges given below. The floorplan scripts
place the exact positions, and the pin counts are derived in the
specification, section Sizes and margins.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Level
     - Edge
     - Groups, north to south
   * - ``tl_port``
     - west
     - ``fab_tx_*`` and ``fab_rx_*`` in two groups, ``clk`` and ``rst_n`` at
       the centre between them
   * - ``tl_port``
     - east
     - ``lnk0_*`` to ``lnk3_*``, each facing its partition's east pins
   * - ``tl_port``
     - north
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``,
       ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
   * - ``tl_link``
     - east
     - ``lnk_tx_*`` and ``lnk_tx_credit`` along the transmit rows,
       ``lnk_port_up`` and ``lnk_adapter_up``, then ``lnk_rx_credit`` and
       ``lnk_rx_*`` along the receive rows
   * - ``tl_link``
     - west
     - clocks, resets, ``ring_*`` and ``scan_*``, then ``top_tx_*`` along the
       transmit rows, ``top_port_up`` and ``top_partition_up`` with the
       status outputs, and ``top_rx_*`` along the receive rows

Power
=====

The top is fed from C4 bumps 50 um apart on each rail through its M8 and M9
mesh, and the partitions take their supply on M6. The static IR-drop limit of
3% is shared as the specification gives it (section Power and IR drop).

Each partition draws 27.4 mW at TT on ``test=workload``, and the drops of
the two levels sum to 1.56% on VDD and 2.07% on VSS against the 3% limit
(``make signoff`` at commit dc2b214, where the top draws 205.3 mW with its
four partitions).
Both figures rest on the macros' Liberty views alone, so they are estimates.
The specification gives them with the runs that made them and each level's
own drop.

Scan
====

Scan is inserted by the flow. Each chain holds registers of one clock only,
and no chain ends on the first register of a synchronizer. The ``clk`` chains
hold about 500 registers each (an estimated 3,850 in nine chains in a
partition, and 8,808 in seventeen in the top, its ``clk`` registers after
synthesis at commit 26654a5), and the ``ring_clk`` chains hold the ring
nodes' registers. Chains shift at 10 ns with ``scan_en`` and
``scan_mode`` at 1, so a full load takes about 520 shift cycles, or 5.2 us.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Bits
     - Chain
   * - ``tl_link``
     - ``scan_in[8:0]``
     - ``clk`` chains
   * - ``tl_link``
     - ``scan_in[9]``
     - ``ring_clk`` chain
   * - ``tl_port``
     - ``scan_in[16:0]``
     - the top's ``clk`` chains
   * - ``tl_port``
     - ``scan_in[17]``
     - the top's ``ring_clk`` chain
   * - ``tl_port``
     - ``scan_in[18+10i+j]``
     - bit j of ``u_link<i>``

Each ``scan_out`` bit ends the chain that the same ``scan_in`` bit starts. The
port has 58 chains, 40 of them inside the partitions, of about 500 flops
each.

Hand-off views
==============

The views are built by the Makefile from the ECO database, which uses the
kit with its update applied, and are delivered for each level.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - Layout of ``tl_link`` and of ``tl_port`` with the partitions placed
   * - LEF
     - Abstract with pins, blockages and supply pins
   * - Liberty
     - Timing view at the slow and fast corners
   * - Verilog
     - Netlist with scan chains
   * - SPEF
     - Extracted parasitics
   * - SDC
     - Constraints for ``func`` and ``shift``
   * - ECO scripts
     - The scripts that take the frozen database to the ECO database
   * - Pin orders
     - Pin names, edges, layers and positions of each level
