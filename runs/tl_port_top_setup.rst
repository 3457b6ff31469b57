==================================
Setup of the top at global route
==================================

The top of commit d11b790 (46,325 cells), built on the views of the routed
partition (run record *Detailed route of the top*), met setup within a few
ps after its tree but missed by 159.4 ps at global route before repair and
by 60.4 ps after it. The detailed route waits until the global route stage
is within about 20 ps. The register files have a typical view only, so every
figure here is an estimate. All runs read the partition's views in the
top's build folder. The final views that the partition's own build wrote
later are identical to them byte for byte (LEF and the SS, TT and FF
Liberty), so the figures stand for those too.

Where the clock arrives
=======================

The clock latencies were read from the tree stage's database (``cts.odb``,
placement parasitics) and from the global route stage's database
(``grt.odb``, global route parasitics), at SS with the late derate, by a
session that walks the clock paths of every sink. The register files and the
partitions' clock pins are macro pins, and the clock gates are counted
apart from the registers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sinks of ``clk``, latency at SS (ps)
     - Tree stage
     - Global route stage
   * - 8,812 registers, least, mean, most
     - 514, 588, 646
     - 529, 606, 717
   * - Partition clock pins ``u_link0`` to ``u_link3``
     - 241 to 283
     - 216 to 288
   * - Register files
     - 622 to 660
     - 644 to 720
   * - Egress lane 0 gates, and the registers behind them
     - 412, and 520
     - 421, and 533

The tree has two parts. The partitions' clock pins and every clock gate
hang on the macro tree of ``clk``, and the registers on ``clk_regs``, whose
root buffer stands behind 13 delay buffers (``delaybuf_68`` to
``delaybuf_80``, about 330 ps at SS). The balancer added them to bring the
registers level with the gated branches and with the partitions' pins plus
the partitions' insertion. The egress gates hang on leaves of the macro
tree behind 9 to 11 delay buffers of their own.

The 228 to 751 ps that the global route stage's skew report gave before
repair pairs a partition clock pin with one register,
``u_spray.top_tx_data[478]``. Neither end is the spread of the registers.

A partition's pin is meant to lead. Its view carries the partition's own
insertion as ``max_clock_tree_path`` (283.1 ps rising and 307.1 ps falling
at SS). OpenROAD's tree builder puts every sink with such an arc, and every
block, on a macro tree of its own, forks the registers onto a second net
(``clk_regs``), and its latency balancer adds the mean of the two values,
295 ps, to the pin's arrival before it pads the branches. Its option
``-no_insertion_delay`` turns this off and would clock the partitions'
registers about 295 ps after the top's. The partitions' registers therefore
arrive at about 511 to 583 ps, 23 to 95 ps ahead of the top's mean. No path
that still failed after either stage's repair touches a partition.

The register at 751 ps sits on a branch that crosses a column of register
files. A register file blocks M1 to M4, and M6, the only horizontal layer
over it, is the one that every signal crossing the column uses. Global
routing takes such clock nets round the north end of the column (y = 137.5
um), where the tree stage had estimated a straight M5 wire:

.. code-block:: text

   net clknet_4_1_0_clk_regs
     drv clkbuf_4_1_0_clk_regs/Y 15.31 97.06
     load clkbuf_5_2__f_clk_regs/A 28.33 87.34
     guide M6 10.26 139.65 15.39 140.22
     guide M4 19.95 139.08 22.23 139.65
     guide M5 33.06 91.77 33.63 109.44

That net's wire delay rose from 2.0 to 30.2 ps. The register at 751 ps is
clocked through it, and its leaf (``clknet_leaf_411_clk_regs``) also carries
the clock pins of both register files of bank 2 (66.7 fF, 116 ps slew at
global route). Over all 1,365 clock nets the median wire delay rose by
0.5 ps, but register latencies rose by 6 to 107 ps (mean 19 ps), most at the
reorder bitmap and the register files between the columns. With long data
nets that repair had not yet seen (slews up to 301 ps), that gave the
-159.4 ps before repair:

.. code-block:: text

   683.3 ^ u_rx_datapath.u_reorder.u_bitmap.row_onehot[59]/CLK (SDFHx1_ASAP7_75t_L)
   1396.8 v _69521_/Y (AO21x1_ASAP7_75t_L)      fanout 10, 32.1 fF, slew 301.5
   1482.7 ^ u_rx_datapath.u_reorder.u_bitmap.arrived[2][18]/CLK (SDFHx1_ASAP7_75t_L)
   -159.4   slack (VIOLATED)

The stage's repair cleared every such path. What it left were the enables
of the egress clock gates, all driven from ``fab_rx_ready`` (410 ps budget):

.. code-block:: text

   u_rx_datapath.u_egress.g_lane[0].u_skid_gate.u_icg/ENA (ICGx1_ASAP7_75t_L) 1193.8 1254.2  -60.4 (VIOLATED)
   u_rx_datapath.u_egress.g_lane[0].u_output_gate.u_icg/ENA (ICGx1_ASAP7_75t_L) 1201.8 1220.7  -18.9 (VIOLATED)
   u_rx_datapath.u_egress.g_lane[2].u_skid_gate.u_icg/ENA (ICGx1_ASAP7_75t_L) 1236.2 1250.5  -14.3 (VIOLATED)

Cause
=====

Two things made these paths fail.

The tree builder balances a gate's branch against the free ones coarsely,
and it left the two gates of egress lane 0 and the 256 registers behind them
65 ps ahead of the registers' mean arrival on its own estimate. Those gates
stand between the register file columns (x = 25.2 um), while
``fab_rx_ready`` and the enable logic are at the west edge, so the enable
crosses the west column (``_75722_/Y``, 23.3 fF, 155 ps slew at global
route). An early gate closes its enable window by as much as it is early.

The port budgets count from the register nearest the mean arrival, which
``at_mean_arrival`` picks when the constraints are read. The global route
stage read them before any parasitics were in its session, so the register
was picked on bare pins (``u_rx_datapath.u_egress.g_lane[3].output_lane[106]``),
and on global route parasitics it arrives at 621 ps against a mean of about
600. Every input budget was about 15 ps short of what sign-off, which reads
the constraints after its parasitics, will give. Read after the estimate on
the same database, the register is ``u_tx_ingress.g_entry[1].data[208]``,
setup is -45.4 ps (TNS -49.3 ps) and only the two gates of lane 0 fail.

Fix
===

Two changes, both for the top only, which ``flow/pnr_tl_port.mk`` switches
on for the top's ``cts`` and ``grt`` targets (``CTS_GATE_BALANCE``,
``SDC_AFTER_PARASITICS``). Neither variable reaches the partition's stages,
which run as before. No timing exception was added.

* ``flow/cts.tcl``: after the tree and the scan chains, each clock gate
  whose registers arrive on average more than 20 ps ahead of the registers'
  mean at SS gets ``BUFx12`` buffers of about 23 ps each ahead of its clock
  pin, at most 8. This restores the balance that the tree builder meant to
  give, so it is no useful skew. It works on the tree stage's estimate,
  which does not see the column detours that the global route adds later.
* ``flow/cts.tcl`` and ``flow/global_route.tcl``: the constraints are read
  after the stage's parasitics. The global route stage reads them once with
  ideal clocks first, only to name the clocks for the router, because the
  sign-off library refuses a second reference pin on a port once one is set.

.. code-block:: text

   u_rx_datapath.u_egress.g_lane\[0\].u_skid_gate.u_icg branch of 128 registers 65.3 ps early, 3 buffers
   u_rx_datapath.u_egress.g_lane\[0\].u_output_gate.u_icg branch of 128 registers 64.2 ps early, 3 buffers
   u_rx_datapath.g_link\[3\].u_buffer.g_slot\[1\].u_slot_gate.u_icg branch of 144 registers 66.1 ps early, 3 buffers
   u_tx_ingress.g_entry\[0\].u_entry_gate.u_icg branch of 585 registers 33.7 ps early, 1 buffers
   clock gate branches: 14 delay buffers

Eight gates took 14 buffers. The top's placement was taken through the tree
and the global route stage with these scripts (6 threads, in a folder of its
own under the build folder):

.. code-block:: text

   u_rx_datapath.u_reorder.g_bank[2].g_half[0].u_sram.u_macro/wdata_in[46] (fakeregfile_128x64) 1325.6 1324.2    1.4 (MET)
   u_rx_datapath.u_egress.g_lane[0].u_skid_gate.u_icg/ENA (ICGx1_ASAP7_75t_L) 1279.1 1267.9   11.2 (MET)
   [INFO RSZ-0046] Found 371 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 576 hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top, setup at SS, hold at FF
     - Before
     - After
   * - Lane 0 egress gates and their registers at the tree (SS)
     - 412 ps and 520 ps
     - 489 ps and 593 ps
   * - Registers at the tree, least and mean (SS)
     - 514 ps, 588 ps
     - 563 ps, 594 ps
   * - Setup after the tree's repair
     - -3.6 ps
     - +8.6 ps
   * - Hold after the tree's repair, hold buffers
     - -4.4 ps (TNS -360.6 ps), 2,984
     - -3.8 ps (TNS -137.9 ps), 2,789
   * - Global route overflow, extra rounds
     - 0, 11
     - 0, 10
   * - Setup at global route, before repair
     - -159.4 ps (TNS -33,098 ps)
     - -58.1 ps (TNS -6,184 ps)
   * - Setup at global route, after repair
     - -60.4 ps (TNS -119.7 ps)
     - +1.4 ps
   * - Hold at global route, before and after repair
     - -77.8 ps, then -0.6 ps
     - -61.8 ps, then -3.9 ps (one endpoint)
   * - Hold buffers at global route
     - 1,716
     - 576
   * - Slew misses after repair
     - 2 (346.5 ps at ``_41509_/Y``)
     - 54 pins, 322 to 418 ps
   * - Cell area after global route
     - 51,328 um2, 72%
     - 51,230 um2, 71%

Before repair the lane 0 skid gate still led the misses at -58.1 ps, and the
repair met it. The setup repair at global route stopped short of its 10 ps
margin (``RSZ-0062``). The worst path is now a register file's write data,
and the lane 0 skid gate meets by 11.2 ps.

Not checked
===========

* The detailed route was not started.
* The 54 slew misses after the global route stage are new against the
  earlier database, and were not traced to the step that made them. The
  stage's electrical repair had cleared 40 before the timing repair. A
  ``repair_design`` on the final database inserted 28 buffers on 27 nets and
  cleared all of them with setup unchanged. That session is not part of the
  flow, whose repair stage on the routed database repairs slew.
* The column detours of the clock nets remain. The clock wire estimate
  (``set_wire_rc -clock -layer M5``) was left as it is, because the median
  clock net matches its route and the misses came from the nets that cross a
  column, which no per-layer estimate describes.
* Timing, latency and slew here are the flow's own reports with estimated
  parasitics, not sign-off's. The scan shift check was not run on the new
  databases, and the delay buffers change no chain.
* The gate balance was judged on this placement only. Another placement can
  leave other gates early, and the stage log lists every gate that it
  delays.
