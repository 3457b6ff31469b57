============================
Detailed route of the top
============================

The top of commit d11b790 (46,325 cells), with the partition's taller
outline (168.048 x 60.480 um), chains stitched from whole leaves and no
overflow at global route (run records *Top scan chains from whole leaves*
and *Global route of the top after the tree*), went on to the detailed
route stage (``make tl_port-route``, ``flow/route.tcl``, 5 threads). The
partition under it was the stand-in written from the partition's
global-route database with estimated parasitics. The route started from
setup +2.6 ps and hold -1.9 ps (TNS -6.2 ps), both estimates.

First iteration
===============

Pin access took 10 minutes. The first iteration took 57 minutes and 22 GB,
and ended with 30,299 violations:

.. code-block:: text

   Completing 30% with 7611 violations.
   Completing 80% with 19872 violations.
   Completing 100% with 24332 violations.
   [INFO DRT-0199]   Number of violations = 30299.
   [INFO DRT-0267] cpu time = 04:35:44, elapsed time = 00:56:50, memory = 20909.31 (MB), peak = 22236.07 (MB)

That is four times the partition's first iteration on the same outline
(7,644). The count stayed at zero over the first fifth of the router's
work. The router writes its markers only at the end, so where the 30,299
lie was not read.

The run was stopped in its second iteration, because the partition's routed
database arrived meanwhile and its abstract LEF is not the stand-in's. Its
pins and size are the same, but on every layer from M1 to M6 its
obstruction now reaches to within 0.19 um of the north and south edges,
where the stand-in's stopped 1.06 um inside them:

.. code-block:: text

   stand-in, from the global-route database   RECT  0 1.057 168.048 59.448 ;
   routed partition                           RECT  0 0.187 168.048 60.341 ;

``write_abstract_lef -bloat_occupied_layers`` covers the extent of what the
partition holds on each layer, and the partition's wires reach into the
margin that its cells leave free. A top routed on the stand-in can lay
wires in that margin, over the partition's own, so a top built on a view
written before the partition's route must be placed and routed again once
the routed view arrives. The top's floorplan digests the LEF, so ``make``
does so by itself. Its Liberty views changed too (clock pin 19.4 fF against
27.9 fF, outputs 20 to 30 ps earlier at SS).

On the routed partition's views
===============================

The partition's views were written from its routed database and extracted
parasitics with the flow's own script (``make tl_link-abstract``, one
session a corner), and the top was taken from its floorplan through the
global route stage again (``make tl_port-grt``, 6 threads). Floorplan,
placement and tree took 27 minutes and the global route 4 min 55 s. The
route has no overflow, but setup on its parasitics is far from the tree
stage's estimate, so the detailed route was not started. The stage's hold
repair on global-route parasitics took 1,716 buffers for 734 endpoints and
13 minutes:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top, setup at SS, hold at FF
     - Stand-in views
     - Routed partition's views
   * - Setup after placement (ideal clocks)
     - +42.1 ps
     - +58.2 ps
   * - Setup and hold after the tree
     - +5.2 ps, -2.0 ps
     - -3.6 ps, -4.4 ps (TNS -360.6 ps)
   * - Global route overflow, rounds
     - 0, 7
     - 0, 12
   * - Setup at global route, before repair
     - -40.9 ps (TNS -2,067 ps)
     - -159.4 ps (TNS -33,098 ps)
   * - Setup at global route, after repair
     - +2.6 ps
     - -60.4 ps (TNS -119.7 ps)
   * - Hold at global route, before and after repair
     - -40.7 ps, then -1.9 ps
     - -77.8 ps (TNS -6,297 ps), then -0.6 ps
   * - Hold buffers at global route
     - 398
     - 1,716
   * - Electrical limits after repair
     - none broken
     - one slew, 346.5 ps at ``_41509_/Y``
   * - Cell area after global route
     - 51,233 um2, 71%
     - 51,328 um2, 72%

.. code-block:: text

   final |  0 | 27 | 12 | 0 | 5 | +0.0% | -59.757 | -3153.4 | -116.3 | 6 | u_rx_datapath.u_egress.g_lane\[0\].u_skid_gate.u_icg/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.

Before repair the worst paths end in the reorder bitmap
(``u_rx_datapath.u_reorder.u_bitmap.arrived``), launched at 683 ps of clock
latency and captured at 574 ps, and the report's clock skew reads 751 ps at
``u_spray.top_tx_data[478]`` against 228 ps at ``u_link3/clk``. The tree
stage estimated the clock wires on M5 (about 450 ps of mean latency at
SS). Whether the global route of the clock nets on M4 to M7 is what
makes them slower and the branches more uneven was not checked. After
repair the worst path runs from ``fab_rx_ready`` to the enable of a skid
lane's clock gate, the endpoint that missed after every earlier tree, where
the gate was clocked 180 ps before the mean arrival that the port budget
counts from.
Both need work before a detailed route: the tree stage's clock wire
estimate against the routed clock nets, and the place of the egress clock
gates on the tree.

Routed, on the current netlist
==============================

The top was taken from synthesis of the frozen RTL (45,410 cells) through
floorplan, placement and tree (``make tl_port-cts``, 8 threads, 32 min) on
the routed partition's views, after the partition's record *Sign-off of
the routed partition*. Setup after the tree +9.7 ps, hold -2.1 ps.

Global route
------------

Two global routes ran side by side from the same tree database (6 threads
each): the flow's settings (A) and M2 at a global-route adjustment of 0.30
as in the partition (B). Both closed with no overflow:

.. code-block:: text

   A  M2  800310  223539  27.93%    Total 4385668 1264825 28.84%   0 overflow
   B  M2  741585  212919  28.71%    Total 4326943 1264411 29.22%   0 overflow

B went on (A was stopped in its hold repair), and ``tl_port`` now takes M2
at 0.30. Before repair setup read -133.8 ps (TNS -44,986 ps) and hold
-58.2 ps; after slew, setup, hold and a second slew repair (27 misses, 22
buffers; ``GRT_FINAL_REPAIR_DESIGN``), setup read -37.4 ps (TNS -43.9 ps)
and hold -6.3 ps (TNS -6.6 ps), estimates.

The worst path runs from the core reset's assertion register to
``link_up[1]``, both in the west strip, through an AND gate and two buffers
that the placement left in the 5 um strip east of the partitions:

.. code-block:: text

   wire16903/Y (BUFx16f)   81.11 144.99 um   ->  _55962_/A (AND2x4)  252.13 176.45 um
   _55962_/A  slew 405.4 ps, _55962_/Y delay 219.3 ps
   wire15720/Y (BUFx12f)  251.64 144.72 um   ->  wire16902/A       81.11 144.18 um

Both of its inputs and its output lie in the west strip, and no row lies
in the channel between the partitions for a buffer, so the wires cross the
die twice. Of the 1,727 cells in the east strip, only those three connect
to no port and no partition pin there. The repair stage now moves such
stranded cells (``REPAIR_STRANDED_DISTANCE`` 60 um for the top); on this
database it would move 13 (read by a trial of its code on the global-route
database), the three above among them. The repair stage has not been run on
the routed top.

Detailed route
--------------

``make tl_port-route`` (8 threads) routed the top with no violation in
eight iterations, 2 h 48 min and 26 GB at its peak:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Iteration
     - Violations after
     - Elapsed
   * - 0
     - 31,435
     - 41 min (pin access 5 min before it)
   * - 1
     - 8,729
     - 54 min
   * - 2
     - 7,822
     - 44 min
   * - 3
     - 322
     - 23 min
   * - 4
     - 17
     - 6 min
   * - 5 to 7
     - 1, 1, 0
     - 1 min

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7822.
   [INFO DRT-0199]   Number of violations = 322.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 violations left

The markers after iterations 1 and 2 (``route_drc.rpt-N.rpt``, read by
10 um bins) lay mostly on M2 (end-of-line keep-outs) and M3, in the west
strip's upper half between x 40 and 60 um and y 160 and 210 um, where the
cells fill only 50 to 57% of each bin; 1,551 of the 7,822 were between
signal wires and the M2-to-M5 via stacks of the grid.

Repair stage on the routed top
==============================

The repair stage (``make tl_port-repair``, 8 threads) was run on the routed
top and its extracted parasitics, on the views of the partition of commit
6eeaee7. It moved 13 stranded cells (the AND gate and two buffers east of
the partitions, and ten buffers whose other ends lay more than 60 um away),
added 43 buffers for slew, resized 81 cells for setup and added 938 hold
buffers at 723 endpoints, so 2,270 nets were to be routed again:

.. code-block:: text

   worst slack max -75.4    (routed, before the repair)
   worst slack min -13.0
   final |  0 |  81 |  3 |  1 | 19 | +0.0% |  4.914 | ...   (setup, own estimate)
   [INFO RSZ-0032] Inserted 938 hold buffers.
   eco: 2270 nets to route again

Its first route stopped in its third iteration on a scan input without an
access point (7,064 and 958 violations before it), 1 h 18 min in. The
second, with that cell's nets routed again too, fell to 19 violations and
stayed there:

.. code-block:: text

   7084, 961, 763, 42, 21, 21, 19, 19, 19

All 19 lay at the moved stranded cells: shorts on M1 and M2 between
``place4560`` and ``_55962_`` and the outline of ``u_link1`` at x 83 um, and
between overlapping cells near x 69 um, y 237 um. The stage moved those
cells before it locked every placed cell, so they stayed where the move put
them, on a partition's edge or over other cells, and the router cannot
clear a short with a cell. The route was stopped. The stage now leaves the
moved cells free for legalization and checks the placement after it
(``flow/repair.tcl``); that was not yet run on the top. The top's final
database stays the route stage's.

Not checked
===========

* A clean repair route of the top: the run above stopped at 19 violations at
  the stranded cells, and the fix has not been run.
* Where iteration 0's 31,435 violations lay: the router writes no marker
  report for it.
