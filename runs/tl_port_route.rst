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

Not checked
===========

* The convergence of the detailed route: one iteration was run, on a view
  that is now out of date, and none on the routed partition's views.
* Where the first iteration's violations lie, and whether the M7 straps of
  the top's grid, which share M7 with signals, take part in them.
* Fill, extraction, the final database, the GDS and the routed picture,
  none of which were reached.
