Sign-off from a clean checkout
==============================

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on a build machine whose
build folder was empty: every level built again from synthesis to GDS with
the partition's views, then the command at each level and the project's own
checks (``Makefile``, target ``signoff``). The checkout held commit 5064805
with nothing uncommitted.

The run was started at commit 5064805 and stopped 93 minutes in, while the
top's global route ran, to take in the closing stage (commit 5da29d3,
``flow/close.tcl``), and started again at commit 5da29d3 in the same build
folder. The stages whose inputs had not changed were kept: every stage of
the partition, its views and GDS, and the top's synthesis, floorplan, power
grid, placement and tree. The closing stage changes only the top's stages
after its repair stage. Its first step, ``link-layout``, took 3,662 s in the
first start and 1 s in the second.

Partition
---------

Synthesis to GDS and views in 61 minutes at 12 threads (``link-layout``).
Every stage gave the figures of the earlier runs at commit a107f4e: global
route setup -27.2 ps and hold -0.9 ps at no overflow; detailed route
0 violations after 12 iterations (8,530, 1,796, 1,494, 350, 163, 71, 21,
24, 18, 1, 1, 0); first repair pass with seven clock drivers sized and seven
port registers moved, timing pass with 276 hold buffers and 76 buffers ahead
of macro inputs, 688 nets routed again to 0 violations. Final report of the
flow:

.. code-block:: text

   worst slack max 14.0
   worst slack min 0.4

Top
---

Synthesis (45,410 cells), floorplan, power grid, placement and tree in the
first start (placement read setup +32.6 ps; the tree, setup +8.1 ps and
hold -3.3 ps); from global route on in the second start, at 12 threads.
This top is new: the layouts of commits 7567dde and 1f594f2 were built on
earlier partition views, and its figures differ from theirs.

- Global route (18 min with its repairs): no overflow; setup -26.0 ps
  (TNS -27.4 ps), hold -6.5 ps.
- Detailed route: 0 violations after 8 iterations (33,269, 9,003, 8,110,
  542, 51, 3, 3, 0; 54 min 36 s, 28.3 GB peak). Extracted, as the repair
  stage read it: setup -71.6 ps (TNS -5,082.2 ps), hold -12.3 ps.
- First repair pass: two stranded cells moved, ``scan_en`` and ``scan_mode``
  buffered, eight partition clock buffers, twelve clock drivers sized, 19
  fanout splits (the credit table's ``total_dest`` registers among them),
  197 slew drivers sized; route of every signal net 0 violations after 8
  iterations (34,744, 9,189, 7,771, 404, 39, 2, 2, 0; 45 min). One gated
  clock leaf stayed over the stage's 60 ps at SS:
  ``clkbuf_3_6__f_u_sequencer.beat_clk`` drives seven registers over a box
  of 32 x 70 um through 190 um of wire (M2 to M7), and read 222 ps at
  ``u_sequencer.beat_dest[3]/CLK`` before sizing and 213 ps as a
  ``BUFx24``, which has no stronger cell; sizing does not mend a long leaf.
  Extracted, as the timing pass read it: setup -90.8 ps (TNS -6,518.0 ps),
  hold -11.6 ps.
- Timing pass: 49 cells sized and 67 pin swaps, 416 hold buffers,
  57 slew drivers sized, 494 cells changed; route of every signal net
  0 violations after 8 iterations (35,269, 8,951, 7,841, 343, 17, 4, 4,
  0; 48 min 45 s, 27.9 GB peak).
- Closing stage (``flow/close.tcl``, new): on the extracted repair database
  the top read setup -41.8 ps (TNS -1,761.2 ps) and hold +3.4 ps. One
  round swapped 384 cells of the 160 endpoints under 10 ps and of the
  drivers of 49 pins over 300 ps of slew to slvt, none taken back for
  hold; the second round found no endpoint under 10 ps. SLVT share 7.1%
  (4,014 of 56,440 core cells).
- Fill and the flow's final report, on the extracted final database:

.. code-block:: text

   Design area 51489 um^2 72% utilization.
   worst slack max 10.5
   tns max 0.0
   worst slack min 3.4
   tns min 0.0
   u_credit_table.outstanding_inverted[219]/D (SDFHx1_ASAP7_75t_L) 1462.4 1451.8   10.5 (MET)
   u_credit_table.read_base[19]/D (SDFHx1_ASAP7_75t_L) 1477.7 1467.1   10.6 (MET)

  The report lists no slew, capacitance or fanout violator.

Sign-off
--------

The steps of ``make signoff`` (second start):

.. code-block:: text

   link-layout      pass      1 s
   port-layout      pass  11266 s
   link-signoff     pass    346 s
   port-signoff     FAIL   1708 s
   flat-timing      FAIL     66 s
   check-ir         FAIL      1 s
   check-reset-x    pass    101 s
   check-slvt       pass      4 s
   check-scan       pass    226 s
   check-floorplan  FAIL    411 s

Partition (``signoff run signoff/tl_link.toml -j 12 --record``): SIGNOFF
OPEN, 25 checks passed, power and drop open on the locked power entry, as
at commit a107f4e and with the same figures:

.. code-block:: text

   slack setup/func/SS         pass 0.034236 ns, u_tx_fifo.read_pointer[1]/QN to u_window.u_tag.u_macro/wd_in[25]
   slack output_setup/func/SS  pass 0.014351 ns, u_link_init.link_up/QN to top_link_up
   slack hold/func/FF          pass 0.000414 ns, u_tx_fifo.entries[3].value[137]/QN to u_window.u_tag.u_macro/wd_in[9]
   clocks slew/func/TT         pass 53.97 ps (at most 60), u_tx_fifo.in_data[35]/CLK; 0 of 4247 pins over
   clocks port_skew/func/SS/clk pass 0.030356 ns (at most 0.04545); 0 of 792 port registers over

Top (``signoff run signoff/tl_port.toml -j 12 --record``, 28 min): SIGNOFF
FAIL. Timing, clocks and the electrical limits pass in both modes at every
corner, and fail only because their pending rows now have nothing under
them:

.. code-block:: text

   slack setup/func/SS    pass 0.010532 ns, u_credit_table.consume_dest[0]/QN to u_credit_table.outstanding_inverted[219]/D
   slack hold/func/SS     pass 0.001074 ns, fab_tx_dest[2] to u_tx_ingress.g_entry[0].dest[2]/D
   slack hold/func/TT     pass 0.005561 ns
   slack hold/func/FF     pass 0.003261 ns, fab_tx_data[147] to u_tx_ingress.g_entry[0].data[147]/D
   clocks slew/func/TT    pass 48.652 ps (at most 60), u_ring_pipe.out_sof/CLK; 0 of 8913 pins over
   clocks port_skew/func/SS/clk pass 0.043561 ns (at most 0.04545); 0 of 1710 port registers over
   electrical slew/func/SS pass 0 pins over; worst _44271_/B1 0.3036 ns (at most 0.32)
   ir drop/VDD 1.2603 %, drop/VSS 1.7636 % (at most 2.5)
   slack pending/*        fail nothing fails under the pending row tl_port:slack: remove the row

Routing, LVS, parasitics and DRC fail, for two causes:

- Four nets of the repair stage's fanout splits have no wire:
  ``eco_split_1_net``, ``_4_net``, ``_10_net`` and ``_17_net``
  (``routing opens: 4 of 60052 signal nets open``; the same four in
  ``lvs`` and ``parasitics``, and flat timing stops on them: ``FAIL flat
  timing SS: 4 loaded drivers unannotated``). Read in the databases, they
  have no wire after the first pass's route (``clock.odb``), while the other
  fifteen split nets have one, and the timing pass's route of every signal
  net left them so. The router counts no violation for a net that it does
  not route, so both routes reported 0. The cause was not found in this
  session; the repair stage has no check that every net with a load has a
  wire.
- The closing stage wrote its database after its extraction, which drops
  the router's patches from the database in memory (the final stage writes
  its database before extracting for that reason). Sign-off read 18,176
  minimum-area markers on M2 (1,141 to 2,575 on M3 to M5), corner-spacing
  markers on M2 to M7, 13 wires missing from the GDS and, in the DRC deck,
  29,900 ``V1.M2.EN.2`` (enclosure of V1 by M2) and 47 ``V1.S.3`` markers
  on 151 of the 754 windows. The partition, which has no closing stage,
  passes all of these. The closing stage now writes its swaps to a list and
  makes them on the repair database as routed (``flow/close_apply.tcl``,
  commit f74900e).

Own checks: ``check-reset-x`` passes at both levels (no control output
unknown after reset); ``check-slvt`` 6.3% at the partition and 7.0% at the
top (4,014 of 56,958 cells); ``check-scan`` shifts all 10 and 58 chains.
``flat-timing`` fails at SS on the four unrouted nets and does not time
(FF was not reached); ``check-ir`` fails since the partition's sign-off
has no drop item (locked power entry).

``check-floorplan`` rebuilt the top's closing and final stages first, since
commit f74900e had changed the closing stage's inputs before that step
began; it passed the partition and failed the top: its trace of scan chain
9 (104 flops) does not reach ``scan_out[9]``, while ``check-scan``, which
simulates the shift on the same database, passes every chain. The trace
was not read further.

Closing stage on the routed repair database (commit f74900e)
------------------------------------------------------------

``make tl_port-gds THREADS=12``, then ``signoff run signoff/tl_port.toml
-j 14 --record`` (30 min), with the pending rows of the top's setup, clock
and slew items removed and rows added for the four unrouted nets. The
closing stage made the same 384 swaps (``close apply: 384 swaps made on the
repair database``); the flow's final report read setup +10.5 ps and hold
+3.4 ps, as before. Sign-off: SIGNOFF OPEN, 26 checks passed; open:
routing, LVS and parasitics, each on the four split nets alone, and
``levels`` (the partition's own OPEN). DRC passes (151 of 754 windows), as
do the GDS wire comparison, slack, clocks and electrical:

.. code-block:: text

   OPEN  routing      4 of 5 items passed, 990 s
   OPEN  lvs          6 of 7 items passed, 629 s
   PASS  drc          3 of 3 items passed, 1329 s
   PASS  slack        42 of 42 items passed, 389 s
   PASS  clocks       16 of 16 items passed, 1710 s
   SIGNOFF OPEN tl_port (not signed off): 26 passed; open: routing, lvs, parasitics, levels

The timing figures are those of the first run above (setup +10.5 ps, hold
+1.1, +5.6, +3.3 ps). ``make check-partition-clocks`` on this run's netlist
and TT parasitics passes: the eight partition clock pins, each behind its
own ``BUFx12``, read 12.8 to 23.7 ps against 60 ps (at commit 7567dde two
read 188.4 and 179.1 ps).
