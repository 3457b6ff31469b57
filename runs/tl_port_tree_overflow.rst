======================================
Global route of the top after the tree
======================================

The global route of the top's first reordered tree (run record *Top clock
tree with chains in leaf order*) was still in its overflow rounds, the 36th
of 50, after an hour, and wrote no congestion report. Its cause was read
from short routes of the same databases, 3 to 5 rounds each with the
stage's layers and adjustment of 0.25, which write their markers at the
end, and from maps of where the tree stage put its cells. All of them ran
on a stand-in partition view, so every slack here is an estimate.

Where the overflow lies
=======================

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Database, first partition outline (168.048 x 56.160 um)
     - Overflow
     - Rounds, time
   * - Placement (``place.odb``), no clock constraints
     - 863
     - 3 rounds, 3 min
   * - Earlier tree (``cts.odb``), no clock constraints
     - 443
     - 3 rounds, 3 min 26 s
   * - Tree with whole-leaf chains, the stage's settings (clock nets on M4
       to M7)
     - 287
     - 5 rounds, 8 min 29 s

The markers were summed in 10 um squares. In all three routes the largest
share of the overflow lies in one band, y = 190 to 215 um between x = 30
and 70 um (314 of 854, 272 of 440 and 156 of 282), which is the south-west
corner of link 0 and the mouth of the channel between links 0 and 1. Nine
tenths of it is vertical, in cells of 16 to 27 tracks, with a few cells of
no capacity at the partition's edge:

.. code-block:: text

   violation type: Vertical congestion
       srcs: net:_04889_ net:top_rx_data\[2\]
       comment: capacity:0 usage:2 overflow:2
       bbox = (67.2600, 205.7700) - (67.8300, 206.3400) on Layer -

The nets there are link 0's receive outputs (``top_rx_data``,
``top_rx_update``, ``top_rx_seq``, ``top_rx_head``), which leave its west
pins for the receive buffers in the south half, and the credit table's
select and held-state nets (``u_credit_table.held``, ``outstanding``), whose
logic the placer spread north-south from y = 170 to 257 um in a column of
rows at x = 42 to 50 um. Everything that runs north-south past link 0 must
pass through the 66.3 um of the west strip, and at that corner it also meets
the wires that turn into the channel.

The hold buffers are not there. On the earlier tree 2,824 of its 5,034 hold
buffers stood within 10 um of the west edge, at least 1,070 of them on the
``fab_tx_data`` inputs, and 283 in the east strip beside link 0's
``lnk0_rx`` inputs. The 10 um squares at the west edge hold 80 to 96% of
cell area, but they carry 1 to 14 overflows in all. The tree therefore did
not create the hot spot. The placement had it as well, and its own route of
50 rounds cleared it in 12 minutes (run record *Global route overflow of the
top*). After the tree each round took 1.5 to 2 minutes, so the stage's 50
rounds could not end within the hour.

Fix
===

The partition's outline was made 4.32 um taller (168.048 x 60.480 um) for
its own detailed route. The top's floorplan follows the partition's LEF, so
its die grew to 257.472 x 282.960 um at the same 1.1 ratio, and the west
strip widened from 66.31 to 81.86 um. That widening is the fix of the hot
spot: the vertical layers gained a fifth of their global-route capacity
(M3 from 870,970 to 1,043,689) where the band was short of tracks. Nothing else in the top's floorplan, grid
or settings was changed. The top was placed and taken through the tree and
the global route stage again with the same scripts (6 threads for the
global route):

.. code-block:: text

   M3             1043689        369611           35.41%             0 /  0 /  0
   M5              768685        236495           30.77%             0 /  0 /  0
   Total          4524684       1174989           25.97%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:04:30
   [INFO RSZ-0046] Found 409 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 398 hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top
     - First outline
     - Taller partition
   * - Die, west strip
     - 241.920 x 265.680 um, 66.31 um
     - 257.472 x 282.960 um, 81.86 um
   * - Utilization after placement
     - 76%
     - 71%
   * - Worst setup after placement (ideal clocks)
     - +61.6 ps
     - +42.1 ps
   * - Placement's global route, 10 rounds
     - 46
     - 0
   * - Global route after the tree
     - 287 after 5 rounds, not finished
     - 0 after 7 rounds, 4 min 30 s
   * - Setup at global route, before and after repair
     - not reached
     - -40.9 ps, then +2.6 ps
   * - Hold at global route, before and after repair
     - not reached
     - -40.7 ps (TNS -2,709 ps), then -1.9 ps (TNS -6.2 ps)
   * - Cell area after global route
     - not reached
     - 51,233 um2, 71%

The worst setup path after repair ends at the enable of
``u_rx_datapath.u_egress.g_lane[0].u_output_gate.u_icg`` and the worst hold
at a register file's write data (``g_bank[2].g_half[1]``, ``wdata_in``). No
electrical limit is broken. ``make check-scan-tl_port CHECK_STAGE=grt`` on
this database and the partition's stand-in passes: all 58 chains shift, the
top's 17 ``clk`` chains at their stitched lengths of 518 and 519.

Built again on the views of the routed partition, the top's route after
the tree also ended with no overflow, after 12 rounds (run record *Detailed
route of the top*).

Not checked
===========

No fix of the hot spot was tried on the first outline, since that outline
was given up while this work ran. A region adjustment or a lower
adjustment on M5 to M7 are the two that the markers suggest. The top's
committed bump points (``signoff/tl_port_power.toml``) describe the first
outline. The die keeps 25 VDD and 20 VSS bumps, but their feed points
moved, and the copy must be renewed with ``make tl_port-power-sources``.
