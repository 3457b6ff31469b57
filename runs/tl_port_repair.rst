Top repair stage
================

The repair stage in two passes (clock edits, then timing repair;
``flow/repair.tcl``), each routed and extracted, on the top's routed
database of commit 122026f and the partition of commit c8c4f19.

Stranded cells
--------------

The first pass moves a combinational cell that lies far from what it
connects to (``REPAIR_STRANDED_DISTANCE``, 60 um at the top). The rule of the
earlier runs moved a cell into the box of the cells and ports on its nets
of at most eight pins. On the routed top it moved nine cells (``_43910_``,
``_53160_``, ``place6570``, ``place6796``, ``place6798``, ``place6801``,
``place6780``, ``place6787``, ``wire17429``), and neither the two AND gates
nor the three buffers that the placement left in the strip east of the
partitions (``_55962_``, ``_55970_``, ``place5952``, ``place4556``,
``wire10558``), which the rule was written for: the two gates are joined
through ``place5952``, so each one keeps the other, at x = 252 um, in its
box. It also moved ``_43910_`` (an ``OR3x1``) 46 um away from the 16 loads of
its input net, which the box left out.

The rule now (``flow/repair_stranded.tcl``) takes every net of the cell, each
seen through the buffers of nets of at most eight pins, and moves the cell
to the nearest point of the region where the sum of its nets'
half-perimeters is least: between the two middle values of the nets' low
and high edges in each direction. The buffers it was seen through move,
when more than 60 um away, to the nearest point of the box of all its ends
and its new place, so that the repeaters of a net that crosses the die
stay. Read on the route stage's database by the rule's own procedure
(``stranded_moves``) before the pass was run, it moves nine cells:

.. code-block:: text

   _53160_   INVx1     53.4  32.0 ->  53.4 106.2 um
   _55962_   AND2x2   251.9 161.6 ->  83.0 161.6
   _55970_   AND2x4   252.8 222.9 ->  83.0 222.9
   _65693_   AND3x1    66.0 225.3 ->  66.0 139.8
   place4556 BUFx5    252.1 145.9 ->  83.0 145.9
   place5952 BUFx6f   252.9 161.6 ->  83.0 161.6
   wire10557 BUFx16f  155.3 277.2 ->  83.0 246.7
   wire10558 BUFx12   252.1 226.4 ->  83.0 226.4
   wire16327 BUFx10   182.3 277.2 ->  83.0 246.7

``_43910_`` stays: its three input nets' loads lie within 3 um of it. The
points at x = 83.0 um are the west edge of the partitions; legalization
puts the cells on the nearest free row.

Both passes
-----------

``make build/tl_port/final.gds build/tl_port/route.png`` (commit 7567dde,
12 threads; ``tl_port_FINAL_FROM = repair``, ``tl_port_REPAIR_REROUTE = all``).
The partition's repair passes ran again because their scripts changed; with
its stranded distance at 0 they made the same edits, and its repair database
came out the same, so its final stage, views and abstract were not redone.

First pass (clock edits): the nine moves above, ``scan_en`` and
``scan_mode`` buffered, no port register over the skew limit, slew repair
(45 buffers in 81 nets) and 8 drivers sized; 91 cells changed. Every signal
net was routed again from its guides, with no violation after eight
iterations (33,245, 9,180, 7,716, 378, 10, 1, 1, 0) in 39 min 40 s, 27.8 GB
at its peak, and with no DRT-1231. Timed by the second pass on its
extraction, before the second pass's edits (``repair_before.rpt``):

.. code-block:: text

   worst slack max -48.2
   tns max -2638.1
   worst slack min -7.2
   tns min -249.2

against -55.1 ps, -3,193.7 ps and -8.0 ps for the route stage.

Second pass (timing): setup sizing and pin swaps only, to its 5 ps margin,
which it did not reach at one endpoint, then hold repair to its 5 ps
margin, whose worst endpoints were the reorder buffer macros' write data:

.. code-block:: text

   final |       0 |      35 |        0 |      0 |    12 |    +0.0% |    2.612 | ... | u_credit_table.read_base\[10\]/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   final |       0 |     270 |            0 |    +0.1% |   5.001 |   0.000 | u_sequencer.beat_data[231]/D
   [INFO RSZ-0032] Inserted 270 hold buffers.
   eco: 851 new, resized or moved cells, 851 with their neighbours
   eco: 1746 nets to route again
   eco: every signal net to route again

Its route ended with no violation after eight iterations (33,848, 8,887,
7,921, 403, 21, 4, 4, 0) in 42 min 31 s. The final stage filled it and
extracted it (``final.rpt``):

.. code-block:: text

   Design area 51503 um^2 72% utilization.
   worst slack max -10.6
   tns max -30.9
   worst slack min 2.2
   tns min 0.0

The pass's own estimate of the worst endpoint (+2.6 ps) and the routed
figure (-10.6 ps) differ by 13 ps: every net was routed anew after the
sizing, and the pass timed the sized cells on the first pass's wires.

Sign-off
--------

``signoff run signoff/tl_port.toml --record -j 15`` on the final database
(24 min; DRC on 151 of 754 windows; the register files' and window macros'
views are typical only, so slack and drop are estimates):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst _53093_/Y 0.326 ns (at most 0.32)
   OPEN  slack        41 of 42 items passed
           fail setup/func/SS: -0.010594 ns (at least 0), u_credit_table.total_dest[0]/QN to
             u_credit_table.read_base[10]/D; 8 of 11198 endpoints miss, by 0.03394 ns in all
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 65.197 ps (at most 60), u_rx_datapath.u_egress.read_first_bank[2]/CLK;
             2 of 8913 pins over
   SIGNOFF OPEN tl_port (not signed off): 26 passed; open: slack, clocks, electrical, levels

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Route stage (bfc384b)
     - Repair stage (7567dde)
     - Bar
   * - Setup, ``func`` at SS
     - -55.1 ps, 148 endpoints
     - -10.6 ps, 8 endpoints, TNS -33.9 ps
     - 0
   * - Hold at SS, TT, FF
     - -4.6, -2.1, -8.0 ps
     - +0.1, +5.2, +2.2 ps
     - 0
   * - Slew at SS, TT, FF
     - 128, 18, 20 pins over
     - 1, 0, 0 (worst 326 ps)
     - 320 ps
   * - Clock slew at TT
     - 67.7 ps, 2 pins
     - 65.2 ps, 2 pins (same register)
     - 60 ps
   * - Port register skew, ``clk`` at SS
     - 26.9 ps
     - 26.6 ps
     - 45.5 ps
   * - Static drop, VDD and VSS
     - 1.26%, 1.77%
     - 1.26%, 1.77%
     - 2.5%
   * - Power at TT, ``test=workload``
     - 95.3 mW
     - 95.5 mW
     - none

The eight setup misses all end at the credit table's ``read_base``. The
worst path starts at ``total_dest[0]`` (an ``SDFHx1``, which has no
stronger size), whose ``QN`` drives 16 loads at 196 ps of slew, then a
``NAND2x1`` at 145 ps and an ``OR2x2`` and ``BUFx5`` into 36 and 49 fF:
a buffer after the register, which the pass does not insert (it repairs
setup by sizing alone, since it times a new net with no wire), is the
repair it lacks.

Flat timing
-----------

``make -k flat-timing`` (3 threads a corner) on this run's netlist and
parasitics and the partition's sign-off run of commit 7f88c6d, with the
port budgets now counted from the top's own registers
(``flow/flat_timing.tcl``):

.. code-block:: text

   reference clk: u_rx_datapath.u_reorder.u_bitmap.arrived[3][43]/CLK, mean arrival of 8820 top registers 599.3
   FAIL flat setup SS: worst slack -10.6 ps, total negative slack -30.9 ps
   pass flat hold SS: worst slack 3.1 ps, total negative slack 0.0 ps
   reference clk: u_credit_table.read_follows[10]/CLK, mean arrival of 8820 top registers 356.0
   FAIL flat hold FF: worst slack -6.4 ps, total negative slack -150.8 ps

Setup equals the top's own. The mean arrival of the top's registers at SS
(599.3 ps) matches sign-off's (600.2 ps). Every FF hold miss listed
lies inside a partition: the tag macro's write data (worst -6.4 ps at
``u_link0/u_window.u_tag.u_macro/wd_in[11]``, against -0.4 ps in the
partition's own sign-off) and the ring node's scan and data inputs
(-3.1 ps at ``u_link0/u_ring_node.ring_out_data[0]/SI``). Hold inside a
partition therefore reads up to 6 ps worse under the top's clock than
under the partition's own constraints. In the path above the launch and
capture branches part inside the partition (its gate tree from
``clkbuf_0_clk``, its register tree from ``clkbuf_regs_0_clk``), and the
capture clock, with uncertainty and pessimism removal, arrives 94.9 ps
after the launch clock flat, against 88.9 ps alone. A probe in
the flat FF session (``get_property`` on those two buffers' inputs) read
232 to 246 ps of slew there, against 29 ps at the partition's clock port
in its own run, where one top leaf buffer (``clkbuf_leaf_2_clk``, a
``BUFx8``) drives the clock pins of ``u_link0`` and ``u_link2``, a tree
load cell and a delay buffer, 88 fF of which 67 fF is wire. Whether that
slew is the routed wire's or comes from how the script joins the two
levels' parasitics on a net that crosses a partition pin has not been
checked.
Before the change of reference, the same script read -68.7 ps at SS on the
route stage, nearly all at the top's input ports. A trial of the change on
the route stage's database and the flow's own extraction (not sign-off's)
read -5.4 ps at SS, at ``fab_tx_dest[5]``.

``make flat-timing-fails`` then saw the script fail on both of its bad
inputs, a partition's parasitics without one net and constraints without
``at_mean_arrival``:

.. code-block:: text

   FAIL flat timing SS: 4 loaded drivers unannotated (u_link0/u_rx_link.in_crc\[18\]/QN, ...), 0 partially
   FAIL flat timing SS: /work/main/build/flat/case/no_reference.sdc has no at_mean_arrival

Partition clock pins
--------------------

Sign-off's clock slew item counts the registers' clock pins (8,913 at the
top) and not the partitions' clock pins, whose slew the top's tree sets and
the partition's own sign-off takes from a ``BUFx4`` driving cell. Probes
in sta on this run's netlist and parasitics at FF, TT and SS read over
200 ps at SS on two of them, and a check of the project's own now reads
them at TT (``make check-partition-clocks``,
``flow/partition_clock_slew.tcl``):

.. code-block:: text

   u_link0/clk           188.4 ps  over  driven by clkbuf_leaf_2_clk/Y (BUFx8_ASAP7_75t_L)
   u_link0/ring_clk      101.5 ps  over  driven by clkbuf_1_1_0_ring_clk/Y (BUFx12_ASAP7_75t_L)
   u_link1/clk            33.8 ps  ok  driven by delaybuf_14_clk/Y (BUFx12_ASAP7_75t_L)
   u_link1/ring_clk       19.6 ps  ok  driven by clkbuf_1_1_0_ring_clk/Y (BUFx12_ASAP7_75t_L)
   u_link2/clk           179.1 ps  over  driven by clkbuf_leaf_2_clk/Y (BUFx8_ASAP7_75t_L)
   u_link2/ring_clk       24.9 ps  ok  driven by clkbuf_1_0_0_ring_clk/Y (BUFx12_ASAP7_75t_L)
   u_link3/clk            66.4 ps  over  driven by clkbuf_leaf_4_clk/Y (BUFx8_ASAP7_75t_L)
   u_link3/ring_clk       79.6 ps  over  driven by clkbuf_1_0_0_ring_clk/Y (BUFx12_ASAP7_75t_L)
   FAIL partition clock slew: 5 of 8 partition clock pins over 60 ps

One ``BUFx8`` leaf of the top's tree drives the ``clk`` pins of ``u_link0``
and ``u_link2``, a tree load cell and a delay buffer (88 fF at FF, 67 fF of
it wire). These slews are the likely cause of the flat hold misses inside
the partitions above. ``make check-partition-clocks-fails`` saw the check
fail on a clock pin name that the partitions lack
(``FAIL partition clock slew: u_link0/clk_absent not found``). The gap in
sign-off's item stands in ``signoff/pending`` as a row whose reason starts
with ``tool:``.

Own checks
----------

On the final database, ``flow/check_slvt.py`` and ``flow/check_scan.py``
(run by hand with the arguments of ``make check-slvt-tl_port`` and
``make check-scan-tl_port`` at ``CHECK_STAGE=final``, while the partition's
stages were being remade, see below):

.. code-block:: text

   pass build/tl_port/final.def: 3627 SLVT of 57187 standard cells, 6.3% (limit 25%), 488264 taps, fill and macros aside
   tl_port: 58 chains shifted 619 cycles at 10 ns; netlists 4 s, compile 17 s, run 88 s
   pass tl_port: every chain shifts its pattern to scan_out

Partition stages remade
-----------------------

A trial of a larger setup margin for the timing pass was begun in a scratch
build folder whose partition folder was a link to the real one. A stage's
digest holds the paths of its input files with their hashes, so under the
other folder every partition stage from the power grid on counted as
changed, and the partition's power grid, placement, tree, global route and
detailed route were run again into the real folder (12 threads) before the
trial was stopped in the first repair pass. Its detailed route repeated the
recorded one iteration for iteration (8530, 1796, 1494, 350, 163, 71, 21,
24, 18, 1, 1, 0, as at commit c8c4f19). The stages were then run again
under their own paths, up to the repair stage, whose database came out the
same, so the partition's final database, views and the top were not
redone (``make build/tl_port/final.gds`` ran no top stage). That the
digests hold paths, so that a build under another folder reruns every
stage, is a weakness of the flow.

Not run
=======

* A clock tree at the top that drives each partition's clock pins within
  the clock slew limit.
* A closing pass for the eight setup misses, the slew pin and the two
  clock pins, and the larger setup margin for the timing pass (the pass's
  estimate and the routed figure differed by 13 ps).
