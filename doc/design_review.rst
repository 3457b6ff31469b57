=============
Design review
=============

The specification was reviewed against the requirements before design work.
Each row gives a fault that a concrete case showed, its severity, the change
made to the specification or the reason for none, and the test or run that
covers it. Bench
runs are named by their plusarg. A run marked planned is not yet in the
repository, so the finding is not yet covered. A later change to the
architecture is reviewed the same way and added here.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The top's single receive register is full at edge t, after
       ``fab_rx_ready`` was low for about 128 cycles or on a bank conflict
       with three active links. A registered hold reaches the partition two
       edges later, so three flits that the link has acknowledged have
       nowhere to go and the reorder head waits for ever.
     - serious
     - A four-credit ``rx_buffer`` for each link in the top. Window admission
       and bank conflicts stall only there.
     - ``test=backpressure`` with ``fab_rx_ready`` low for at least 200
       cycles mid-stream, and ``test=link_disable`` with three active links.
       The scoreboard allows no loss. Planned.
   * - R2
     - Sequence 5 arrives as a store from source 12 ending a packet, but the
       banks hold 128 data bits, so the receive lane fields had no source.
       Flops for them would take 4,608 bits, about 9,000 cells.
     - serious
     - The layer is packet-agnostic. Kind, length and source stay in the
       header flit, the streams carry data and keep (and destination on
       transmit), and the window tag is 22 bits.
     - The end-to-end data scoreboard of ``test=workload``. Planned.
   * - R3
     - Two ports back to back both leave reset with zero credits and wait for
       each other for ever. A single total lost to a CRC error with nothing
       outstanding keeps ``fab_tx_ready`` low for all destinations.
     - serious
     - The peer is the switch side's transaction layer. It grants by
       absolute totals after link initialization and repeats each
       destination's total at least once in 256 cycles.
     - ``test=credits``, corrupting the flits that carry totals while a
       destination has zero credits. Traffic resumes within 256 cycles.
       Planned.
   * - R4
     - Total 128 arrives on plane 2 at cycle t and total 65 on plane 1 at
       t + 3. The table holds 65 and 63 credits are lost for good. A limit
       lowered below the outstanding count read as about 248 in 8-bit
       arithmetic.
     - serious
     - A total is taken only when (new - held) mod 256 is 1 to 127, the one
       furthest ahead wins within a cycle, and the limit is at most 127 and
       compared signed.
     - ``test=credits``, delivering totals out of order across links, with an
       assertion that outstanding flits never exceed the limit. Planned.
   * - R5
     - The kit's macro models OR each write into the old word, so sequence
       512 overwriting row 0 of bank 0 is released as flit 512 OR flit 0. The
       register file's model has single-port pins, so a netlist built on the
       two-port Liberty does not elaborate.
     - moderate
     - The project's own models behind the ``sram_*`` wrappers, with plain
       overwrite and the Liberty's pins.
     - ``test=workload``, wrapping every reorder row and window entry at
       least ten times, on RTL and on the netlist. Planned.
   * - R6
     - The credit loop through both ports is about 23 cycles before any
       switch delay, so one destination at 64 credits gets at most 2.8 flits
       a cycle.
     - moderate
     - The sustained rate is specified and measured over at least eight
       destinations. A single destination's rate is its limit over the round
       trip, derived in the specification.
     - ``test=workload`` over at least eight destinations printing the rate,
       and ``test=single_dest`` recording one destination's rate. Planned.
   * - R7
     - After a core reset the port's first flit has ``lseq`` 0 while the
       peer expects 300. Sequence 0 falls outside the peer's reorder window
       and the peer's sequence 21,000 outside the port's, so both directions
       stay dead.
     - serious
     - An INIT exchange on each link after reset sets the expected
       ``lseq``, the reorder head and the credit zero points. Data waits for
       it. Only flits in flight at the reset may be lost.
     - ``test=core_reset``, a core reset alone in mid-traffic, traffic
       resuming after INIT and a transfer in the first cycle it can be
       accepted. The message model of ``make model``. Both planned.
   * - R8
     - With a 60-cycle round trip and a lost final acknowledgment, replayed
       flits 0 to 19 meet a receiver expecting 20. Its NAK resends 20 to 59,
       which it already has, and so on, so the port falls to about two flits
       a cycle.
     - serious
     - A duplicate is dropped and acknowledged. A NAK follows only a CRC
       failure or an ``lseq`` ahead of the expected one.
     - ``test=crc_errors``, a lost acknowledgment after which the replay
       count stays at one and the rate recovers. The message model of
       ``make model``. Both planned.
   * - R9
     - A double-bit window error fails link 2, the spray still targets it
       and all beats wait within about 8 beats. Disabling the link waits
       for a window that never empties.
     - moderate
     - A failed link leaves the active set at once, a link is disabled only
       with an empty window, and a link failure is fatal to the transmit
       direction until a core reset and INIT.
     - ``test=link_disable``, disabling a drained link mid-traffic with no
       loss, and ``test=ecc``, a double-bit window error ending in the fatal
       status and recovery by core reset. Planned.
   * - R10
     - About 90 mW on 0.053 mm2 is 1.7 W/mm2. With 50 um bumps and one
       feed point each the top alone reads about 2.9%, and 3.9% with a 1%
       partition share, against 3%.
     - serious
     - Each bump is given as the points under its 16 um pad (about 1.4% for
       the top), and the limit is shared as 0.5% in the partition and 2.5%
       in the top.
     - Sign-off's IR-drop check at both levels, and the project's own sum of
       the two against 3%. Planned.
   * - R11
     - About 5,650 flops, 2,850 port buffers and about 3,000 hold buffers
       come before any logic, about 19,000 cells against 16,000, before the
       buffers of R1.
     - moderate
     - The top's size is counted at the first synthesis and the estimate
       corrected, neither padded nor cut. The register files' clocks hang on
       the register tree to halve their hold buffers.
     - The first synthesis's counts against the estimates in the run table.
       Planned.
   * - R12
     - 4,450 scan flops at 0.3645 um2 take 1,622 um2, so the partition needs
       about 2,900 um2 of cells, and an outline of 154 x 51 um would start
       at 60%.
     - moderate
     - 0.155 um2 a cell, a 162 x 54 um partition and a die of about 253 x
       230 um.
     - The floorplan check's utilization at the first placement. Planned.
   * - R13
     - A 240 ps derated macro read (an estimate from the typical view), 16
       XOR levels (554 ps with OCV), setup, uncertainty and fan-out buffering
       total 905 to 930 ps against 909 ps.
     - moderate
     - The replay read data and the corrected flit are registered ahead of
       the link multiplexer, on the replay path only.
     - Placed timing of the replay path at SS, with its report lines in the
       run records. Planned.
   * - R14
     - Two sending transaction layers would leave gaps that hang the
       reorder head and put equal sequence numbers in one bank row.
     - moderate
     - One sender and per-plane order are stated as requirements on the
       system.
     - The integration notes, section System requirements. The bench's peer
       keeps both in all runs (planned).
