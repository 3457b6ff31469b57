=============
Design review
=============

The specification was reviewed against the requirements before design work.
Each row gives a fault that a concrete case showed, its severity, the change
made to the specification or the reason for none, and the test or run that
covers it. Bench runs are named by their plusarg and model checks by their
name in ``make model``. A run marked planned is not yet in the repository, so
the finding is not yet covered by it. A later change to the architecture is
reviewed the same way and added here. Rows R15 and R16 come from a later
review of the link protocol by model checking (specification, section Model
checking), row R17 from the trial route of the partition's macro pins
(floorplan document, section Trial route of the macro pins), and rows R18 to
R23 from a second review of the plan, which worked six cases through the
resets, the credit loops and the credit totals.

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
     - A four-flit ``rx_buffer`` for each link in the top, its entry register
       among the four. Window admission and bank conflicts stall only there.
     - ``test=rx_backpressure``, with ``fab_rx_ready`` held low for 250 and
       400 cycles mid-stream over three and four active links, and a slow
       plane. The scoreboard allows no loss. The model check
       ``rx_pipeline``.
   * - R2
     - Sequence 5 arrives as a store from source 12 ending a packet, but the
       banks hold 128 data bits, so the receive lane fields had no source.
       Flops for them would take 4,608 bits, about 9,000 cells.
     - serious
     - The layer is packet-agnostic. Kind, length and source stay in the
       header flit, the streams carry data and keep (and destination on
       transmit), and the window tag is 22 bits.
     - The end-to-end data scoreboard of ``test=workload``.
   * - R3
     - Two ports back to back both leave reset with zero credits and wait for
       each other for ever. A single total lost to a CRC error with nothing
       outstanding keeps ``fab_tx_ready`` low for all destinations.
     - serious
     - The peer is the switch side's transaction layer. It grants by
       absolute totals after link initialization and repeats each
       destination's total at least once in 256 cycles.
     - ``test=credits``, losing on every link the first total of a
       destination after initialization, and later the totals that return its
       credits while it has none. Traffic resumes within 256 cycles.
   * - R4
     - Total 128 arrives on plane 2 at cycle t and total 65 on plane 1 at
       t + 3. The table holds 65 and 63 credits are lost for good. A limit
       lowered below the outstanding count read as about 248 in 8-bit
       arithmetic.
     - serious
     - A total is taken only when (new - held) mod 256 is 1 to 127, the one
       furthest ahead wins within a cycle, and the limit is at most 127 and
       compared signed.
     - ``test=credits``, delivering totals out of order across links and
       lowering the limit, with the scoreboard's check that outstanding flits
       never exceed the limit.
   * - R5
     - The kit's macro models OR each write into the old word, so sequence
       512 overwriting row 0 of bank 0 is released as flit 512 OR flit 0. The
       register file's model has single-port pins, so a netlist built on the
       two-port Liberty does not elaborate.
     - moderate
     - The project's own models behind the ``sram_*`` wrappers, with plain
       overwrite and the Liberty's pins.
     - ``test=workload``, which fails unless every reorder row and window
       entry wraps at least ten times. The run on the netlist is planned.
   * - R6
     - The credit loop through both ports is about 23 cycles before any
       switch delay, so one destination at 64 credits gets at most 2.8 flits
       a cycle.
     - moderate
     - The sustained rate is specified and measured over at least eight
       destinations. A single destination's rate is its limit over the round
       trip, derived in the specification.
     - ``test=workload`` over 16 destinations printing the rate, and
       ``test=single_dest`` printing one destination's rate.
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
       resuming after INIT and a beat offered in the first cycle it can be
       accepted. The model check ``link_protocol``, with one core reset of
       the port at any time.
   * - R8
     - With a 60-cycle round trip and a lost final acknowledgment, replayed
       flits 0 to 19 meet a receiver expecting 20. Its NAK resends 20 to 59,
       which it already has, and so on, so the port falls to about two flits
       a cycle.
     - serious
     - A duplicate is dropped and acknowledged. A NAK follows only a CRC
       failure or an ``lseq`` ahead of the expected one.
     - ``test=crc_errors``, a lost acknowledgment after which the replay
       count stays at one and the rate recovers, with a peer that fails on a
       NAK without a failed flit. The model checks ``link_protocol`` and
       ``link_nak_duplicates``.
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
       status and recovery by core reset.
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
     - The counts of the first synthesis, recorded with commit e0bbdcf and
       given in the specification (section Cell count). The top's own cells
       came to 46,120 and, after the credit table was rewritten, 40,610
       (run records, synthesis).
   * - R12
     - 4,450 scan flops at 0.3645 um2 take 1,622 um2, so the partition needs
       about 2,900 um2 of cells, and an outline of 154 x 51 um would start
       at 60%.
     - moderate
     - 0.155 um2 a cell, a 162 x 54 um partition and a die of about 253 x
       230 um.
     - The floorplan check at the first placement: the partition is
       168.048 x 56.160 um and starts at 54.0% (run records, placement).
       The outline is now 168.048 x 60.480 um and starts at 50.0%, for
       the routing bands past the window macros.
   * - R13
     - A 240 ps derated macro read (an estimate from the typical view), 16
       XOR levels (554 ps with OCV), setup, uncertainty and fan-out buffering
       total 905 to 930 ps against 909 ps.
     - moderate
     - The replay read data and the corrected flit are registered ahead of
       the link multiplexer, on the replay path only.
     - Placed timing of the replay path at SS: the corrected flit arrives at
       543 ps against 853 ps required (run records, placement, an estimate
       from the macro's typical view).
   * - R14
     - Two sending transaction layers would leave gaps that hang the
       reorder head and put equal sequence numbers in one bank row.
     - moderate
     - One sender and per-plane order are stated as requirements on the
       system.
     - The integration notes, section System requirements. The bench's
       switch layer is the one sender in every run, and its link peers keep
       per-link order.
   * - R15
     - After a core reset of the port alone, the port sends INIT with
       ack[10] = 0. The peer's link is still initialized, so it answers with
       one control flit and ignores the INIT. The port never receives an
       INIT and the link never comes up.
     - serious
     - The peer restarts a link on a CRC-good INIT with ack[10] = 0 and runs
       the exchange again. A reset of the peer alone is not supported, so the
       port's partitions keep their rule.
     - The model checks ``link_protocol``, which passes with the restart,
       and ``link_no_restart``, which fails without it. ``test=peer_restart``,
       whose peer restarts only on the port's INIT.
   * - R16
     - The peer's INIT and a data flit sent before a core reset of the port
       reach it after the reset. The stale INIT brings the link up at once,
       and the data flit acknowledges flits outside the port's empty window.
     - serious
     - A core reset of either end discards every flit in flight in both
       directions, including those held in the link adapters.
     - The model checks ``link_protocol``, which passes with the discard,
       and ``link_no_flush``, which fails without it.
       ``test=reset_in_init``, whose link drops the flits in flight at the
       port's reset.
   * - R17
     - Both window macros are turned R90 to lie along the north edge of the
       54 um partition. Their pins are 24 nm squares on M4, which the kit
       allows only as horizontal rectangles. Turned, every pin sits on the
       macro's south edge, and the router finds no access point
       (DRT-0073). With the router's rule relaxed it routes, and the kit's
       rules then report 942 markers on M4.
     - serious
     - The window data is held in two ``fakeram_256x64`` (bits [63:0] and
       [127:64]) that stand upright, which keeps the 3:1 outline at 54% and
       the top's area. A single upright ``fakeram_256x128`` would need a
       partition at least 86.4 um tall. The port holds 20 macros instead of
       the 16 of the requirements' macro list, and this difference stands.
     - The trial route record in the run records. The routed partition's
       sign-off, whose macro, routing and DRC checks pass (run record
       Sign-off from a clean checkout).
   * - R18
     - ``rst_n`` resets the port while its link adapter stays up. The
       partition's link credit count returns to zero, but the adapter still
       counts the credits that it granted before and grants none, so the
       partition's INIT never leaves and the link stays down. The other way
       the partition grants its receive credits again on top of those that
       the adapter kept, and the adapter overruns the receive pipeline.
     - serious
     - Up levels on every credit boundary. The partition drives
       ``lnk_port_up`` and the adapter ``lnk_adapter_up``. While a side sees
       the other down it clears its credit count or forgets its grants, and a
       receiver grants its free entries again only once it sees the sender
       up. The adapter may be reset alone.
     - ``test=core_reset_adapter_live``, a core reset alone with the adapter
       live, and ``test=adapter_reset``, the adapter alone reset in
       mid-traffic on one link and on all links. The reference model's
       boundary tests, which also fail without the levels.
   * - R19
     - The fabric holds ``fab_rx_ready`` low until its own transmit beat has
       left, and that beat waits for a credit total. The reorder window, the
       ``rx_buffer`` entries and ``rx_fifo`` fill, the partition's receive
       stages hold, and the control flit that carries the total waits behind
       held data. Neither direction moves again.
     - serious
     - The receiver never holds the link. Acknowledgment, NAK, total and
       INIT fields of every CRC-good flit are used, totals pass to the top
       without a credit, and link credits return as flits are captured. An
       expected flit that finds ``rx_fifo`` full is dropped and its NAK held
       until ``rx_fifo`` is empty, so go-back-N resends it.
     - ``test=rx_stall_totals``, with ``fab_rx_ready`` low until a beat that
       needs a new total has left, and ``test=rx_backpressure``. The
       reference model's tests of the drop and the held NAK.
   * - R20
     - A total for destination 5 is held back on plane 1 while 200 flits of
       that destination return on the other planes. In 8 bits it then reads
       as 56 ahead of the held total instead of 200 behind, so the table
       takes it, and the later totals create credits that the destination
       does not have.
     - serious
     - Credit totals of 16 bits on the link and on ``top_rx_update``, taken
       when (T - held) mod 65536 is 1 to 32767, the furthest ahead winning
       within a cycle.
     - ``test=stale_total``, a total delayed by more than 128 flits of
       progress on the other links, with assertions that outstanding flits
       never exceed the limit and no destination buffer overruns. The
       reference model's stale-total tests.
   * - R21
     - A core reset comes while destination 9's buffer holds the flits that
       the port sent before it. The peer's first total after INIT sets the
       port's zero point, and the port sends ``CREDIT_LIMIT`` more flits into
       the still full buffer, which overruns.
     - serious
     - No change of the port. A peer duty: the peer withholds a
       destination's first total after the exchange until every flit that
       the port sent to it before the reset has left its buffer (integration
       notes, section Peer duties).
     - ``test=reset_full_dest``, a core reset with the destination buffers
       full, whose peer drains them at a set rate and fails on an overrun.
   * - R22
     - One partition leaves reset three cycles after the top. The top's
       ``rx_buffer`` sends its four initial credits in the first cycles after
       its own release, into a partition whose counter is still held at
       zero, and that link's receive path never gets a credit. The
       specification's argument that synchronizers fed by one reset release
       at most one cycle apart does not hold across a hierarchy.
     - serious
     - The up levels ``top_port_up`` and ``top_partition_up`` on both
       boundary loops, as in R18. The levels may leave reset any number of
       cycles apart.
     - ``test=staggered_release``, a partition or the top leaving reset 1, 3
       and 5 cycles after the others by forcing its synchronized reset, with
       full rate after INIT and no credit lost.
   * - R23
     - ``ring_rst_n`` falls just before a ``ring_clk`` edge while the top's
       node holds a write of ``CREDIT_LIMIT``. The synchronizer's output falls
       at once, and each register takes the reset at that edge or the next
       by its own path delay. The request stays raised for one more edge
       with part of its data cleared, and the core writes a value that was
       never sent.
     - serious
     - ``reset_sync`` passes its output through two further registers
       without a reset, so the assertion also reaches every register of the
       domain at one edge, the third after the pin falls. Release follows at
       the fifth edge after the pin rises.
     - Sign-off's ``crossings`` check, which finds the raw resets reaching
       only the first two registers of each ``reset_sync``.
       ``test=ring_reset_mid_write`` asserts ``ring_rst_n`` at random phases
       around a ring write and checks that the register holds the old or the
       new value and that core traffic continues. It checks the outcome only:
       zero-delay simulation resets every register at one edge, so it passed
       with the old synchronizer too and cannot show the hazard itself.
