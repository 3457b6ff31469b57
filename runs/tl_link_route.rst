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

Taller outline
==============

The global route of the first outline, read gcell by gcell from its
database (capacity and usage per layer, in bins of 4 x 2 um), showed both
bands past the window macros full on the two horizontal layers, and M2
crowded in the core while M4 and M5 had room:

.. code-block:: text

   usage of counted tracks   west bands   east bands   core
   M2                        95-100%      86-97%       60-94%
   M4                        92-98%       89-100%      25-65%
   M3 + M5                   15-45%       15-45%       30-50%

   M2   219833   116698   53.08%
   M4   221834    82733   37.30%
   M5   203925    16516    8.10%

Shorts and end-of-line keep-outs on M2 to M4 were most of what the detailed
route left, and a band that is full on both horizontal layers leaves the
router no way round. Two changes followed, both in commit 6eeaee7:

* The die was made 4.32 um taller (168.048 x 60.480 um), so that each band
  is 9.2 um tall and 863 tracks cross each macro column instead of 661.
  The macros stay centred on the height and the pins keep their order.
* M2 gets a global-route adjustment of 0.30 (0.12 on the other layers), so
  that the global route leaves more of it to pin access and puts longer
  horizontal wires on M4.

The partition of commit 9d656c9 was then built again from the floorplan
with the same scripts, 8 threads. Placement read 51.4% utilization (floorplan
check), the tree added 1,521 hold buffers and the global route 440 more.
The global route had no overflow before or after its repair, and the bands
read 85 to 97% of their counted tracks, 65 to 80% of the drawn ones:

.. code-block:: text

   M2   193545   100388   51.87%
   M4   243074    94706   38.96%
   M5   225509    13739    6.09%
   worst slack max -0.5     (after repair at global route)
   worst slack min -0.3

The detailed route converged in eleven iterations and 55 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7644.
   [INFO DRT-0199]   Number of violations = 1602.
   ...
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 violations left

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Iteration
     - First outline, 9d656c9
     - Taller outline
     - Elapsed (taller)
   * - 0
     - 13,078
     - 7,644
     - 9 min 13 s
   * - 1
     - 5,447
     - 1,602
     - 13 min 49 s
   * - 2
     - 4,684
     - 1,362
     - 8 min 36 s
   * - 3
     - n/a
     - 418
     - 5 min 23 s
   * - 4
     - 2,968
     - 118
     - 1 min 11 s
   * - 5 to 7
     - n/a
     - 34, 30, 30
     - 4 min 25 s
   * - 8 to 10
     - 2,322 after 8, stopped
     - 2, 2, 0
     - 9 min 31 s

Fill and extraction of the routed database (``flow/final.tcl``, fill taken
from the route stage) read setup -7.3 ps at SS (the tag macro's write data
``wd_in[29]``), hold -6.9 ps at FF (TNS -376.9 ps, SI pins of the transmit
FIFO) and two slew misses of 22 ps. Those are estimates on the macros'
typical-only views. The repair stage (``flow/repair.tcl``) was then extended
to repair slew, setup and hold on the routed database, and the final
database is now taken from it.

Repair on the routed database
=============================

The repair stage mends slew, setup and hold on the routed database with its
extracted parasitics, margins of 5 ps, legalizes new and resized cells
around the locked ones and routes again the nets whose pins or cells
changed. On this database it added 16 buffers for slew, resized 3 cells
for setup and added 956 hold buffers at 922 endpoints, so 1,936 nets were
to be routed again.

The first run extracted the parasitics in the same session. Its detailed
route counted 673,992 violations during the first iteration and then
crashed (segmentation fault). The router's own check on the clean routed
database, run once after an extraction in the same session, gave 70,755
markers (shorts, spacing, end-of-line, minimum area), so extraction changes
the wires that it reads. The routed database's parasitics are now written
by a stage of their own (``flow/extract.tcl``, ``route.spef``), which the
repair stage reads.

The second run routed the 1,936 nets again and stopped in its second
iteration on pins without an access point beside the new cells:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7491.
   [INFO DRT-0199]   Number of violations = 1823.
   [ERROR DRT-1231] Pin u_tx_fifo.entries\[2\].value\[145\]/SI does not have access point
   [ERROR DRT-1231] Pin u_tx_fifo.entries\[6\].value\[135\]/D does not have access point

The repair stage therefore takes out every signal wire of the partition
(``tl_link_REPAIR_REROUTE = all``) and routes it again from the kept guides.

That route of every wire did not converge either. Its count fell to 1,534
after four iterations and then by about 50 an iteration (1,380, 1,365,
1,239, 1,186 after eight), so it was stopped, and the final database was
taken from the clean route stage instead (``tl_link_FINAL_FROM = route``
while it ran). Sign-off of that database is in the run record *Sign-off of
the routed partition*.

A fourth run repaired hold to a margin of 2 ps, which took 421 hold buffers
at 419 endpoints instead of 956, and routed again the changed nets and
those of every cell within about 1 um of a new or resized one (440 cells,
3,524 with their neighbours, 6,009 nets). It stopped on the same error in
its second iteration, on scan inputs away from the new cells:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10024.
   [INFO DRT-0199]   Number of violations = 1444.
   [ERROR DRT-1231] Pin u_rx_link.push_seq\[6\]/SI does not have access point
   [ERROR DRT-1231] Pin u_ring_node.emitting/SI does not have access point

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Repair run
     - Hold buffers
     - Nets routed again
     - Outcome
   * - 1, extraction in the same session
     - 956
     - 1,936
     - 673,992 violations, crash
   * - 2, changed nets
     - 956
     - 1,936
     - DRT-1231 in iteration 1
   * - 3, every wire from the guides
     - 956
     - all
     - 1,186 after 8 iterations, stopped
   * - 4, changed nets and neighbours, 2 ps
     - 421
     - 6,009
     - DRT-1231 in iteration 1

Repair on the routed database, second round
=============================================

The repair stage was changed in three ways (commit e765cf6 and the one after
it), and run again on the same routed database and its extracted
parasitics with a hold margin of 4 ps, 6 threads.

* Its detailed route runs in sessions of its own (``flow/repair_route.tcl``),
  from the repaired database ``repair_edit.odb``. When a route stops on
  DRT-1231, ``make`` runs it again from that database with every net of the
  named pin's cell taken out too, up to four times, as the kit's closing
  notes advise.
* Clock buffers farther than a set distance from the mean of their loads
  can be moved to it (``REPAIR_CLOCK_BUFFER_DISTANCE``), for the transmit
  FIFO's clock slew (see below). It is set to 0, not used.
* The nets of the new cells' neighbours are routed again only with
  ``REPAIR_REROUTE = neighbours``; the partition now uses ``changed``.

Repair: 16 buffers for slew, 3 cells resized and 4 pins swapped for setup
(worst -7.2 ps to +4.5 ps at the tag macro's write data, on the repair's
own estimate), and 770 hold buffers at 755 endpoints (hold +4.0 ps after).

.. list-table::
   :header-rows: 1
   :widths: 36 16 18 30

   * - Repair run
     - Hold buffers
     - Nets routed again
     - Outcome
   * - 5, clock buffers moved (12 um), neighbours
     - 770
     - 8,933
     - incremental global route still removing non-default rules from
       clock nets after 45 minutes; stopped
   * - 6, neighbours
     - 770
     - 8,631
     - incremental global route in its maze rounds after 30 minutes
       (read from a stack of the running process); stopped
   * - 7, changed nets, 4 ps
     - 770
     - 1,575
     - DRT-1231 once, then 801 after 10 iterations of the second route,
       falling by about 3% an iteration; stopped

Run 7's first route reached 7,432 violations after its first iteration
and 1,779 after its second, and stopped on the pin that had stopped run 2:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7432.
   [INFO DRT-0199]   Number of violations = 1779.
   [ERROR DRT-1231] Pin u_tx_fifo.entries\[6\].value\[135\]/D does not have access point
   eco route: 5 more nets to route again

The second route, with that cell's five nets taken out too, passed the
same point without the error, but converged slowly:

.. code-block:: text

   7464, 1679, 1392, 1075, 987, 944, 868, 830, 821, 801

791 of the last 801 markers lay in one spot, x 160 to 165 um and y 15 to
40 um, between the high window macro (x 132.96 to 149.68 um) and the east
edge. The repaired database holds 1,195 cells there, 427 of them hold
buffers, on 152.6 um2 of the 174 um2 of rows: the legalizer packed the
new buffers into that corner to 88%. The route was stopped and the final
database is taken from the clean route stage (``tl_link_FINAL_FROM =
route``). The next try must keep hold buffers out of that corner, by a
smaller margin there, padding, or repair before the route.

Transmit FIFO clock slew, cause
===============================

The routed partition's clock slew of 118 ps at TT on 129 register clock
pins (sign-off ``clocks``) was traced on the final database with its
parasitics. The leaf buffer of each gated entry drives 7 to 11 registers
in the column west of the tag macro (x 4 to 15 um), but sits 35 to 60 um
away, east of the macro (x 46 um) or in the band above it (y 59 um):

.. code-block:: text

   clkbuf_4_6__f_u_tx_fifo.entries[3].entry_clk/Y   BUFx12   (45.99, 20.66) um
   10 loads, x 4.3 to 14.4 um, y 33.9 to 41.4 um
   ^ clkbuf_4_6__f_u_tx_fifo.entries[3].entry_clk/Y    slew 11.3 ps
   ^ u_tx_fifo.entries[3].value[92]/CLK   slew 111.2 ps, wire 33.3 ps

68 of the partition's clock buffers lie more than 12 um from the mean of
their loads, nearly all in the eight entries' gated trees. The tree builder
put their branch points over the tag macro, and legalization moved them out
to its far side. Moving them in the repair stage stalled the global route
(run 5 above), so the fix belongs to the tree stage: keep the tree's buffers
out of the macro, or place the entries east of it. It needs a new route of
the partition and was not made.

Not run or unchecked
====================

* A clean repair route: the retry on DRT-1231 works, but 427 hold buffers in
  the corner east of the high window macro left it at 801 violations.
* The repair stage's figures on extracted parasitics, since none of its
  databases was routed.
