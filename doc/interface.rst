============================
Transaction layer interface
============================

This document gives what is seen at the ports and registers of ``tl_port``
and of its partition ``tl_link``. The behaviour behind them is given in the
Transaction layer specification.

All ports but the resets, the ring and the scan ports belong to ``clk``.
Inputs are sampled on the rising edge of their clock and outputs change only
after it, driven from registers. No level has a combinational path from an
input to an output.

Timing
======

.. list-table::
   :header-rows: 1
   :widths: 28 14 34 24

   * - Ports
     - Clock
     - Budget outside the level, ``func``
     - Driver and load
   * - ``fab_*``
     - ``clk``
     - 410 ps input and output delay
     - ``BUFx4_ASAP7_75t_L``, 10 fF
   * - ``lnk<i>_*`` of the top
     - ``clk``
     - 320 ps input and output delay
     - ``BUFx4_ASAP7_75t_L``, 4 fF
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 5 ns input and output delay
     - ``BUFx4_ASAP7_75t_L``, 10 fF
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 410 ps
     - ``BUFx4_ASAP7_75t_L``, 10 fF
   * - ``scan_en``, ``scan_mode``
     -
     - static within a mode
     -
   * - ``rst_n``, ``ring_rst_n``
     -
     - asynchronous, asserted and released through a synchronizer
     -
   * - ports of ``tl_link``
     - as the top
     - given in the timing constraints document
     -

In ``shift`` mode both clocks run at 10 ns and all ports have a 5 ns budget.

Top level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 26 7 8 9 50

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - west
     - Core and fabric clock
   * - ``rst_n``
     - in
     - 1
     - west
     - Core reset, active low
   * - ``fab_tx_valid``
     - in
     - 1
     - west
     - Transmit beat present
   * - ``fab_tx_ready``
     - out
     - 1
     - west
     - The port takes the beat at this edge
   * - ``fab_tx_data``
     - in
     - 512
     - west
     - Four flit lanes, lane i in bits [128i+127:128i]
   * - ``fab_tx_keep``
     - in
     - 4
     - west
     - Lane mask, contiguous from lane 0
   * - ``fab_tx_dest``
     - in
     - 6
     - west
     - Destination of every flit of the beat
   * - ``fab_rx_valid``
     - out
     - 1
     - west
     - Receive beat present
   * - ``fab_rx_ready``
     - in
     - 1
     - west
     - The fabric takes the beat at this edge
   * - ``fab_rx_data``
     - out
     - 512
     - west
     - Four flit lanes in receive-sequence order, lane 0 the oldest
   * - ``fab_rx_keep``
     - out
     - 4
     - west
     - Lane mask, contiguous from lane 0
   * - ``lnk<i>_*``
     -
     -
     - east
     - The ``lnk_*`` ports of partition i (i = 0 to 3), named with the
       partition's name less ``lnk_`` (``lnk0_tx_valid``, ``lnk2_rx_credit``,
       ``lnk3_adapter_up``)
   * - ``ring_clk``
     - in
     - 1
     - north
     - Register ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - Ring reset, active low
   * - ``ring_in_valid``, ``ring_in_sof``
     - in
     - 1 each
     - north
     - Ring byte present, first byte of a frame
   * - ``ring_in_data``
     - in
     - 8
     - north
     - Ring byte
   * - ``ring_out_valid``, ``ring_out_sof``
     - out
     - 1 each
     - north
     - As ``ring_in_*``, toward the next port
   * - ``ring_out_data``
     - out
     - 8
     - north
     - Ring byte
   * - ``scan_en``
     - in
     - 1
     - north
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - north
     - Holds synchronized resets inactive and clock gates open
   * - ``scan_in``
     - in
     - 58
     - north
     - Chain inputs (integration notes, section Scan)
   * - ``scan_out``
     - out
     - 58
     - north
     - Chain outputs

Partition ports
===============

The link ports are on the east edge and all other ports on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 26 7 8 59

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_en``,
       ``scan_mode``
     - in
     - 1 each
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10 each
     - Chain ends
   * - ``lnk_tx_valid``
     - out
     - 1
     - Flit present
   * - ``lnk_tx_data``
     - out
     - 128
     - Flit data
   * - ``lnk_tx_kind``
     - out
     - 2
     - 0 data, 1 control, 2 INIT
   * - ``lnk_tx_lseq``
     - out
     - 9
     - Link sequence
   * - ``lnk_tx_tag``
     - out
     - 22
     - [21:6] sequence, [5:0] destination
   * - ``lnk_tx_ack``
     - out
     - 11
     - [10] valid, [9] nak, [8:0] lseq
   * - ``lnk_tx_crc``
     - out
     - 32
     - CRC of the flit
   * - ``lnk_tx_credit``
     - in
     - 1
     - One more flit may be sent
   * - ``lnk_rx_valid``
     - in
     - 1
     - Flit present
   * - ``lnk_rx_data``
     - in
     - 128
     - Flit data
   * - ``lnk_rx_kind``
     - in
     - 2
     - As ``lnk_tx_kind``
   * - ``lnk_rx_lseq``
     - in
     - 9
     - Link sequence
   * - ``lnk_rx_tag``
     - in
     - 16
     - Receive sequence
   * - ``lnk_rx_ack``
     - in
     - 11
     - As ``lnk_tx_ack``
   * - ``lnk_rx_update``
     - in
     - 23
     - [22] valid, [21:16] destination, [15:0] credit total
   * - ``lnk_rx_crc``
     - in
     - 32
     - CRC of the flit
   * - ``lnk_rx_credit``
     - out
     - 1
     - One more flit may be sent to the partition
   * - ``lnk_port_up``
     - out
     - 1
     - The partition's core logic is out of reset, from a register
   * - ``lnk_adapter_up``
     - in
     - 1
     - The link adapter is up, from a register of the adapter
   * - ``top_tx_valid``
     - in
     - 1
     - Flit from the spray register
   * - ``top_tx_data``
     - in
     - 128
     - Flit data
   * - ``top_tx_tag``
     - in
     - 22
     - [21:6] sequence, [5:0] destination
   * - ``top_tx_credit``
     - out
     - 1
     - One ``tx_fifo`` entry freed for the top
   * - ``top_tx_next_seq``
     - in
     - 16
     - The port's next transmit sequence, carried by INIT
   * - ``top_rx_valid``
     - out
     - 1
     - Accepted in-order data flit
   * - ``top_rx_data``
     - out
     - 128
     - Flit data
   * - ``top_rx_seq``
     - out
     - 16
     - Its receive sequence
   * - ``top_rx_credit``
     - in
     - 1
     - One more ``rx_buffer`` entry for the partition
   * - ``top_rx_update``
     - out
     - 23
     - Credit total from a CRC-good received flit, as ``lnk_rx_update``
   * - ``top_partition_up``
     - out
     - 1
     - The partition's core logic is out of reset, the register of
       ``lnk_port_up``
   * - ``top_port_up``
     - in
     - 1
     - The top's core logic is out of reset, from a register of the top
   * - ``top_link_up``
     - out
     - 1
     - Link initialized, held until a core reset
   * - ``top_rx_head``
     - out
     - 16
     - Sequence announced by the peer's INIT, valid while ``top_link_up``
   * - ``top_link_failed``
     - out
     - 1
     - Double-bit window error seen, held until a core reset
   * - ``top_window_empty``
     - out
     - 1
     - Window empty (section Register maps)
   * - ``ring_in_valid``, ``ring_in_sof``, ``ring_in_data``
     - in
     - 1, 1, 8
     - Ring bytes from the previous node
   * - ``ring_out_valid``, ``ring_out_sof``, ``ring_out_data``
     - out
     - 1, 1, 8
     - Ring bytes to the next node

Signals that cross the partition boundary leave a register and enter one, in
both levels, and flow control across it is by credits only.
``top_tx_next_seq`` is stable from a core reset until the port sends its
first data flit, which waits until every enabled link is initialized. It
changes at the second edge after the credit check accepts a beat.
``top_rx_update[22]`` is 1 for one cycle for each CRC-good flit whose update
field is valid, whether or not the flit's data is kept, from the peer's INIT
on. A total that arrives after a core reset and before the peer's INIT is
dropped.

Fabric streams
==============

Both streams follow valid and ready. A beat transfers at a rising edge of
``clk`` at which valid and ready are both 1, and a source holds valid and its
fields unchanged until the beat transfers. ``fab_tx_ready`` and
``fab_rx_valid`` come straight from registers, and ``fab_tx_ready`` may be 1
while ``fab_tx_valid`` is 0.

``fab_tx_keep`` must be one of 0001, 0011, 0111 and 1111. A beat with any
other mask, or with keep 0, is a protocol error of the fabric. The port then
counts the flits up to the highest set keep bit (one flit for keep 0), and its
behaviour is otherwise undefined. The flits of a beat are numbered in lane order
from the next transmit sequence. Beats are taken in order, so a beat whose
destination lacks credit holds back the beats behind it. ``fab_tx_ready`` is
0 while the core is in reset, while any enabled link is not initialized,
and while no link is active. After a reset it rises at the third edge after the
last enabled link raises ``top_link_up``. For a beat with a mask that is not
allowed the port counts the flits up to the highest set keep bit, and a beat
with keep 0 as one flit.

A receive beat holds up to four flits of consecutive receive sequence, lane 0
the oldest, with ``fab_rx_keep`` contiguous from lane 0. Lanes outside
``fab_rx_keep`` carry stale data. Its boundaries follow neither packets nor
the sender's beats. ``fab_rx_ready`` may fall at any
time, and the port then holds its beat.

Flit formats
============

The CRC covers all fields of a flit but the CRC itself, in the order of the
tables below, most significant bit first.

.. list-table:: Transmit flit (172 bits)
   :header-rows: 1
   :widths: 25 25 50

   * - Field
     - CRC message bits
     - Port
   * - data
     - [171:44]
     - ``lnk_tx_data[127:0]``
   * - kind
     - [43:42]
     - ``lnk_tx_kind[1:0]``
   * - lseq
     - [41:33]
     - ``lnk_tx_lseq[8:0]``
   * - tag
     - [32:11]
     - ``lnk_tx_tag[21:0]``
   * - ack
     - [10:0]
     - ``lnk_tx_ack[10:0]``

.. list-table:: Receive flit (189 bits)
   :header-rows: 1
   :widths: 25 25 50

   * - Field
     - CRC message bits
     - Port
   * - data
     - [188:61]
     - ``lnk_rx_data[127:0]``
   * - kind
     - [60:59]
     - ``lnk_rx_kind[1:0]``
   * - lseq
     - [58:50]
     - ``lnk_rx_lseq[8:0]``
   * - tag
     - [49:34]
     - ``lnk_rx_tag[15:0]``
   * - ack
     - [33:23]
     - ``lnk_rx_ack[10:0]``
   * - update
     - [22:0]
     - ``lnk_rx_update[22:0]``

.. list-table:: Field values by kind
   :header-rows: 1
   :widths: 16 28 28 28

   * - Field
     - Data (0)
     - Control (1)
     - INIT (2)
   * - data
     - payload
     - 0
     - 0
   * - lseq
     - link sequence
     - 0
     - first link sequence, 0 from this port
   * - tag, transmit
     - {sequence, destination}
     - 0
     - {next transmit sequence, 6'd0}
   * - tag, receive
     - sequence
     - 0
     - the peer's next transmit sequence
   * - ack
     - {1, nak, expected lseq}
     - {1, nak, expected lseq}
     - {peer's INIT received, 0, 9'd0}
   * - update, receive
     - credit total or valid 0
     - credit total or valid 0
     - credit total or valid 0

Kind 3 is never sent, and a received flit of kind 3 counts as a CRC failure.
Fields are don't-care in a cycle with valid 0.

CRC-32
------

The generator polynomial is 0x04C11DB7, not reflected. The register starts at
0xFFFFFFFF and takes the message one bit at a time, most significant bit
first. For each bit the feedback is crc[31] XOR the bit, the register shifts
left by one, and it is XORed with the polynomial when the feedback is 1. There
is no final inversion.

.. list-table:: Reference values
   :header-rows: 1
   :widths: 75 25

   * - Flit
     - CRC
   * - Transmit, all fields 0
     - 0xec4fccbe
   * - Transmit, data 0x00112233445566778899aabbccddeeff, kind 0, lseq 5,
       tag {16'h1234, 6'h2a}, ack {1, 0, 9'd3}
     - 0x165c22eb
   * - Transmit INIT after a reset, kind 2, other fields 0
     - 0x350fa77e
   * - Transmit INIT after a reset with the peer's INIT received, kind 2,
       ack {1, 0, 9'd0}, other fields 0
     - 0x702b86d7
   * - Receive, all fields 0
     - 0xdc254631
   * - Receive, the same data, kind 0, lseq 5, tag 16'h1234,
       ack {1, 0, 9'd3}, update {1, 6'h2a, 16'h0040}
     - 0xc4ee19b9

Credits
=======

A credit is a pulse of one cycle on a credit port and is worth one flit. A
sender's counter is 0 after its reset and while the receiver's up level is
registered as 0, and a sender does not send without a credit. Each flit on a
link uses one link credit, whatever its kind. A granting side sends at most
one credit a cycle, so credits that fall due together, initial or returned,
are spread over the following cycles. A receiver grants nothing while the
sender's up level is registered as 0, and starts its initial grant in the
first cycle in which it is registered as 1.

.. list-table::
   :header-rows: 1
   :widths: 18 18 28 36

   * - Port
     - From, to
     - Initial grant
     - One more for each
   * - ``lnk_rx_credit``
     - partition, adapter
     - ``LINK_RX_CREDITS`` (8)
     - flit captured in the input register while ``lnk_adapter_up`` is 1,
       whatever becomes of it
   * - ``lnk_tx_credit``
     - adapter, partition
     - the adapter's transmit buffer depth
     - flit that the adapter frees
   * - ``top_tx_credit``
     - partition, top
     - the free ``tx_fifo`` entries, ``TX_FIFO_DEPTH`` (8) after a reset
     - flit that leaves ``tx_fifo``
   * - ``top_rx_credit``
     - top, partition
     - the free ``rx_buffer`` entries, 4 after a reset
     - flit that ``rx_buffer`` writes to a bank, from the write edge

A flit sent without a credit is a protocol error of its sender. The partition
counts up to 255 link credits. At the link pins, the credit of a flit
captured at edge e is driven on ``lnk_rx_credit`` from edge e + 1, and a flit
that waits for a link credit leaves on ``lnk_tx_valid`` five cycles after the
``lnk_tx_credit`` pulse.

Up levels
=========

Each level drives an up level from a register that is 1 while its core logic
is out of reset, and registers the level of the other side of each credit
loop before using it (Transaction layer specification, section Up levels).
Edges below are rising edges of ``clk`` counted from the change of
``rst_n``, the first being edge 1, as simulation gives them. In silicon a
synchronizer register that resolves late adds one edge.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Port
     - Behaviour
   * - ``lnk_port_up``, ``top_partition_up``
     - 0 from edge 3 after ``rst_n`` falls, 1 from edge 5 after it rises.
       One register drives both.
   * - ``top_port_up`` of every partition
     - 0 from edge 3 after ``rst_n`` falls, 1 from edge 5 after it rises
   * - ``lnk_adapter_up``
     - Driven by the adapter from a register, 0 while the adapter's own
       reset is active. Taken by the partition from edge 5 after its
       ``rst_n`` rises.

While ``lnk_adapter_up`` is registered as 0 the partition sends no flit on
``lnk_tx_valid``, including those already in its CRC stages, drives no
``lnk_rx_credit`` and discards every flit on ``lnk_rx_valid``. With all
levels released together the first ``lnk_rx_credit`` pulse comes at edge 6
after ``rst_n`` rises, and the first ``top_tx_credit`` and ``top_rx_credit``
pulses at edge 7. The first ``lnk_tx_credit`` that the partition can count is
the one it samples at edge 5.

Register ring
=============

The ring carries one byte a ``ring_clk`` cycle on ``valid``, ``sof`` and
``data[7:0]``. A frame is seven bytes on consecutive cycles with ``sof`` on
the first, and ``valid`` is 0 between frames.

.. list-table:: Frame
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Contents
   * - B0
     - Hop count
   * - B1
     - Command. Bit 0 write, bit 1 response, bit 2 error.
   * - B2
     - Register index
   * - B3 to B6
     - Data bits [7:0], [15:8], [23:16] and [31:24]

A frame with B1 bit 1 clear is a request, and the master sends bits 7:2 of
its B1 as 0. A node takes a request that arrives with B0 = 0 and forwards
other requests with B0 lowered by one. Response frames are forwarded
unchanged. The nodes of one port are at positions 0 (the top) and 1 to 4
(``u_link0`` to ``u_link3``), so a request with B0 of 5 or more leaves the
port as a request with B0 lowered by 5.

A node that takes a request performs it in its core domain and sends a
response frame downstream in its place. The response has B0 = 0, B1 = {5'd0,
error, 1, write}, the request's index in B2, and in B3 to B6 the read data of
a read or the data of a write. An error response carries data 0. The error bit
is set, and no access is made, when the node's core is in reset or the index
is unmapped. A write to a read-only register or bit is ignored without error.

Register maps
=============

Registers are 32 bits wide. Bits outside a field read 0 and ignore writes. A
read returns the value held before the edge at which the core samples the
request. All registers take their reset values on a core reset, and a ring
reset leaves them unchanged.

.. list-table:: Top node (position 0)
   :header-rows: 1
   :widths: 7 20 9 16 48

   * - Index
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - ``ID``
     - RO
     - 0x544C5001
     -
   * - 1
     - ``LINK_ENABLE``
     - RW
     - 0xF
     - [3:0] enable of links 0 to 3
   * - 2
     - ``CREDIT_LIMIT``
     - RW
     - 64
     - [6:0] credits of each destination
   * - 3
     - ``STATUS``
     - RO
     -
     - [3:0] link up, [7:4] link failed, [11:8] window empty, [12]
       ``tx_fatal`` (an enabled link has failed)
   * - 4
     - ``SEQUENCE``
     - RO
     -
     - [15:0] next transmit sequence, [31:16] reorder head

.. list-table:: Partition node (positions 1 to 4)
   :header-rows: 1
   :widths: 7 20 9 16 48

   * - Index
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - ``ID``
     - RO
     - 0x544C4C01
     -
   * - 1
     - ``REPLAY_TIMEOUT``
     - RW
     - 256
     - [11:0] cycles
   * - 2
     - ``STATUS``
     - RO
     -
     - [0] link up, [1] link failed, [2] window empty, [3] replay active
   * - 3
     - ``CRC_ERRORS``
     - RW
     - 0
     - [15:0] received flits with a CRC failure
   * - 4
     - ``REPLAYS``
     - RW
     - 0
     - [15:0] replay starts and restarts
   * - 5
     - ``ECC_CORRECTED``
     - RW
     - 0
     - [15:0] single-bit window errors corrected
   * - 6
     - ``ECC_UNCORRECTABLE``
     - RW
     - 0
     - [15:0] double-bit window errors
   * - 7
     - ``ECC_INJECT``
     - RW
     - 0
     - [0] flip one bit, [1] flip two bits, of the next window write. Cleared
       when applied.

A write below 4 to ``CREDIT_LIMIT`` stores 4, the largest beat, so that
every beat can pass the credit check. A write of 0 to ``REPLAY_TIMEOUT``
stores 1. A read returns the value stored. The four counters saturate at 0xFFFF, and a write sets
them. ``SEQUENCE[15:0]`` changes at the first edge after the credit check
accepts a beat.

A link's window is empty (partition ``STATUS[2]``, top ``STATUS[8+i]`` for
link i, ``top_window_empty``) when it has no unacknowledged data flit and no
flit waits in its ``tx_fifo`` or input register. A ``LINK_ENABLE`` write
changes the active set for the flits that the spray sends after it. A
disabled link takes no new flit but still sends the flits it holds, replays
them and carries acknowledgments. A link may be disabled while its window
holds flits.

Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - Two links on one reorder bank in one cycle
     - One write is made and the other flit waits in its ``rx_buffer``. Each
       bank has a round-robin pointer that moves past the granted link on
       every grant. The order of the two writes is free, nothing is lost and
       the release stays in sequence order.
   * - A bank write and a release read of one row
     - Cannot occur. Flits with one bank and row differ by a multiple of 512
       in sequence, and the admission rule keeps only one of them in the
       window.
   * - A bank write and a head advance over that entry
     - The head advance does not see the write, and passes the entry one
       edge later at the earliest.
   * - Admission and head advance in one cycle
     - Admission compares with the head of one cycle earlier. This admits
       nothing wrongly, because the head never passes a flit that has not
       been written.
   * - Two or more links come up in one cycle
     - The reorder head is taken from the lowest-numbered of them. The
       announcements of links that come up later are ignored.
   * - A credit total and a consume for one destination in one cycle
     - Both apply, the return first (the count never falls below 0), then
       the consume.
   * - A credit total and the credit check
     - A total takes effect in the table at the fifth edge after it reaches
       the top's boundary register. The check counts the consume of the
       previous cycle and no return still on its way, so it never allows
       more than the limit.
   * - Two or more totals for one destination in one cycle
     - The totals are compared with each other, and the one furthest ahead
       is then taken or ignored as a single total would be. While the totals
       lie within 32,767 of each other, as in legal operation, this is the total
       furthest ahead of the held one. Without a zero point the
       lowest-numbered link's total is taken.
   * - A change of the active set in the middle of a split beat
     - The flits already sent keep their links, and the rest of the beat
       goes to the links active in its own cycle.
   * - A replay and a new flit on the window
     - The replay takes the window and new flits wait in ``tx_fifo``. A flit
       written before the replay starts belongs to the replay.
   * - A NAK during a replay
     - The replay restarts from the NAK's lseq if the NAK is taken.
       ``REPLAYS`` counts the restart.
   * - A NAK and a timer expiry in one cycle
     - One replay, from the NAK's lseq
   * - Acknowledgment progress and a timer expiry in one cycle
     - The timer restarts and no replay starts.
   * - The expected flit and a NAK not yet sent, or held
     - The NAK is withdrawn.
   * - The expected flit and a full ``rx_fifo``
     - The flit is dropped without an acknowledgment and a NAK is held until
       ``rx_fifo`` is empty. A flit that leaves ``rx_fifo`` in the same cycle
       makes room.
   * - A full ``rx_fifo`` and the other fields of a flit
     - The acknowledgment, NAK, credit total and INIT fields of a CRC-good
       flit are used, and a total passes to ``top_rx_update``. Only the data
       is dropped.
   * - A flit on ``lnk_rx_valid`` with ``lnk_adapter_up`` at 0 in its cycle
     - The flit is discarded and returns no credit.
   * - A credit pulse and the fall of the other side's up level
     - A pulse that reaches the sender after it has registered the level as
       0 is not counted. The receiver grants it again once both sides are up.
   * - ``rst_n`` falls and a transfer at edge 1, 2 or 3 after it
     - The transfer is taken, and is lost in the reset at edge 3. Outputs
       read as 0 from edge 4.
   * - INIT against data, link not initialized
     - Received data flits are dropped, their credits returned, and no error
       is counted. The partition sends only INIT flits.
   * - INIT on an initialized link
     - Answered with one control flit, otherwise ignored
   * - A ring write and a hardware update of one register
     - The write wins. A counter keeps the written value and loses the
       event. An ``ECC_INJECT`` write in the cycle of an injection stays
       pending for the next window write.
   * - A ring read and a hardware update of one register
     - The read returns the value held before the edge.
   * - A ring request and a node still busy with an access
     - The request is discarded without a response. The master's one-frame
       rule keeps this from happening.
   * - A frame and a node that emits its response
     - The frame is lost. The master's one-frame rule keeps this from
       happening.
   * - A ring access against a core reset
     - A node that finds its core in reset before or during the access
       answers with error without waiting. The access has no lasting effect,
       because the reset restores any register that it reached. An access
       that the core completed just before the reset is answered either with
       error or with its data, never with an error bit of 0 and data of the
       reset. A request still pending when the core leaves reset is answered
       with error and not made.
   * - A ring access against a ring reset
     - No response. A write is made or not, and the order is free.
   * - A link failure and flits given to that link
     - Lost with the link's window. ``tx_fatal`` is raised.
