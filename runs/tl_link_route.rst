=============================================
Clock tree and routing of the partition
=============================================

The partition with upright window macros at its ends (run record Upright
window macros in the partition) went on from placement with the stage
scripts ``flow/cts.tcl``, ``flow/global_route.tcl``, ``flow/route.tcl`` and
``flow/final.tcl``, at SS and FF in one session, 6 threads. The netlist is
the synthesis of 18,759 cells with the window data in two ``fakeram_256x64``.
Setup is the worst over both corners (set by SS) and hold the worst over
both (set by FF), with estimated parasitics before the detailed route.

Clock tree
==========

The three macros' clock pins were taken off ``clk`` before the tree and
joined to the nearest register leaf afterwards:

.. code-block:: text

   u_window.u_data.u_high on clknet_leaf_80_clk_regs, 3.185 um away
   u_window.u_data.u_low on clknet_leaf_22_clk_regs, 5.859 um away
   u_window.u_tag.u_macro on clknet_leaf_20_clk_regs, 11.795 um away

On the first tree the registers of ``clk`` arrived 240 to 300 ps after the
clock pin at SS (a count over every register clock pin), and the clock gates
of the FIFO entries at 121 ps. With the constraints read
again after the tree, hold failed widely before repair, mostly at scan
inputs, whose chains join registers of different leaves, and at the first
registers of the input ports, whose hold budget counts from the mean
arrival:

.. code-block:: text

   [INFO RSZ-0046] Found 2510 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3558 hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - After placement
     - Tree, before repair
     - Tree, after repair
   * - Worst setup slack
     - +17.7 ps
     - +14.2 ps
     - +13.8 ps
   * - Worst hold slack
     - n/a
     - -44.2 ps
     - +4.5 ps
   * - Hold TNS
     - n/a
     - -7,374 ps
     - 0
   * - Cell area, utilization
     - 4,977 um2, 56%
     - 5,128 um2, 57%
     - 5,387 um2, 60%

The hold buffers are 18% of the cells. The repair's worst endpoints were
scan inputs (for example ``u_tx_fifo.entries[2].value[61]/SI``). A scan
stitch that follows the leaves of the tree might save many of them, and has
not been tried.

Global route
============

At an adjustment of 0.15 the route after the tree overflowed by 91, two
wires laid across the west pair of macros, where the tree and the hold
buffers of the west ports had added to the west crossing:

.. code-block:: text

   M2              214095        113660           53.09%             1 /  0 / 45
   M4              221774         85340           38.48%             1 /  0 / 45
   Total           913058        325931           35.70%             2 /  1 / 91

At 0.12 the same database routed with no overflow:

.. code-block:: text

   M2              219833        117897           53.63%             0 /  0 /  0
   M4              221834         81488           36.73%             0 /  0 /  0
   Total           937890        318967           34.01%             0 /  0 /  0

Hold on global route parasitics took three tries.

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Try
     - Outcome
   * - Hold repair on global route parasitics, margin 10 ps
     - 756 endpoints, worst -40.0 ps; seven passes in 18 minutes, each
       adding about two cells and rerouting; stopped
   * - Clock nets routed on M4 and M5 only, as the tree was estimated
     - hold before repair -31.7 ps (TNS -1,573 ps) became -15.6 ps
       (TNS -437.5 ps); kept
   * - Hold margin 30 ps at the tree, or 25 ps at global route on
       placement parasitics
     - 4,352 and 5,075 more buffers, then ``RSZ-0060 Max buffer count
       reached``; stopped

The scan inputs sit close to any margin, so every further 10 ps of margin
costs about one buffer a register. Hold at global route is therefore left to
the routed database, where the parasitics are extracted.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Global route, before repair
     - After setup repair
   * - Worst setup slack
     - -78.3 ps
     - -0.8 ps
   * - Setup TNS
     - -505.3 ps
     - -0.8 ps
   * - Worst hold slack
     - -15.6 ps
     - -18.9 ps
   * - Hold TNS
     - -437.5 ps
     - -377.2 ps
   * - Overflow
     - 0
     - 0
   * - Cell area, utilization
     - 5,387 um2, 60%
     - 5,397 um2, 60%

The worst setup paths at global route ended at the tag macro's write data
(``u_window.u_tag.u_macro/wd_in``), which runs from the window's write
registers to the macro's pins in the west channel.

Detailed route
==============

Detailed routing on M2 to M5 started from the global route above (overflow
0, setup -0.8 ps, hold -18.9 ps). Pin access found every macro pin upright.
The first iterations took 17 to 21 minutes each on 6 threads, and the count
of violations levelled off after the fourth:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 10536.
   [INFO DRT-0267] cpu time = 01:39:27, elapsed time = 00:17:50
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 2969.
   [INFO DRT-0267] cpu time = 01:58:00, elapsed time = 00:20:57

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Iteration
     - Violations after it
     - Elapsed
   * - 0
     - 10,536
     - 17 min 50 s
   * - 1
     - 2,969
     - 20 min 57 s
   * - 2
     - 2,923
     - 17 min 10 s
   * - 3
     - 1,579
     - 12 min 59 s
   * - 4
     - 1,299
     - 5 min 44 s
   * - 5
     - 1,223
     - 3 min 27 s
   * - 6
     - 1,155
     - 5 min 56 s
   * - 7
     - 1,098
     - 6 min 14 s
   * - 8
     - 973
     - 11 min 4 s

The route had not converged when this record was written. The router writes
its markers only at the end, so where the remaining violations lie was not
read. Fill and the GDS writer were run once on the global-routed database to
check the scripts: 100,164 fillers of both flavours were placed, and the
stream was written with the two fakeram cells empty.

This route was stopped after its ninth iteration, because the netlist that
it routed had been replaced by that of commit 9d656c9 (up levels, 16-bit
totals, the receiver that never holds the link).

Current netlist
===============

The partition of commit 9d656c9 was taken through the same stages with the
scripts of commit 10a5026, 8 threads for the detailed route, and with hold
repaired to no margin after the tree and at global route (run record *Hold
margin of the partition's tree*). Global routing had no overflow, and the
detailed route began from setup -42.0 ps (one SI path, which the functional
constraints no longer time for setup) and hold -9.3 ps:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13078.
   [INFO DRT-0267] cpu time = 01:47:27, elapsed time = 00:15:02
   [INFO DRT-0199]   Number of violations = 5447.
   [INFO DRT-0267] cpu time = 02:11:44, elapsed time = 00:18:41

The count then fell slowly, in iterations of 6 to 19 minutes:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Iteration
     - 0
     - 2
     - 4
     - 8
   * - Violations after it
     - 13,078
     - 4,684
     - 2,968
     - 2,322

The last report by kind and layer shows shorts and end-of-line keep-outs on
M2 to M4 as most of what is left:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    100      0     60      0
   EOL                  0     42      0     84      0     65      0     10
   Metal Spacing        1     39      0    109      0     36      0     10
   Short                0    302     23    206      8    221     10     20
   eolKeepOut           0    174      0    281      0    449      0     63

It starts from about twice the violations of the earlier netlist. Both
routes use M2 and M4 as their only horizontal layers, and every wire that
crosses one of the macro walls east-west shares the two 7 um bands above
and below it with the wires that reach the macro pins. Where the markers
lie was not read, because the router writes them only at its end. The
route had not converged when this record was written (2,322 violations
after nine iterations, 2 hours 5 minutes), and sign-off of the partition
waits for it.

Sign-off's checks that need no routing were run on the global-routed
database of this netlist (``--only size,structure,crossings,equiv,
placement,macros,grid``): placement, size, structure, macros, equivalence
and crossings pass, and grid fails because the cells added after the power
grid have their supply pins joined only at the final stage:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 44 s
   PASS  crossings    8 of 8 items passed, 69 s
   FAIL  grid         6 of 7 items passed, 22 s
           fail pins: 9848 supply pins are on no net of their kind

Not run or unchecked
====================

* The detailed route to the end, and everything after it: fill on a routed
  database, extraction, the hold figure on extracted parasitics, the
  abstract and Liberty views, and sign-off's timing and layout groups.
* ``flow/eco.tcl`` (hold repair on the routed database) has not run.
* Where the router's remaining violations lie (the crossing bands at 88% of
  their tracks, the macro pins or the cell rows) was not read.
