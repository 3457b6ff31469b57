==================================
Global route overflow of the top
==================================

The top's placement at commit cc0efdb left a global route overflow of 1,112
(M6 581, M4 475) in its west strip, beside links 0 and 1, which must be 0
before detailed routing. The placement was repeated in the build folder of
the top with the same flow (``make tl_port-place``, 4 threads) on the top's
netlist of that commit (40,610 cells). The partition was a stand-in placed
for this purpose, with the window data split into two ``fakeram_256x64`` and
the partition's outline and pins unchanged, so all timing figures here are
estimates. The overflow came back at 1,137:

.. code-block:: text

   M4              667612        133763           20.04%             3 /  0 / 488
   M6              435002         81962           18.84%             3 /  0 / 589
   Total          3754002       1011421           26.94%             9 /  9 / 1137

Cause
=====

The congestion markers of that run (``place_congestion.drc``) were summed by
place. Of the 1,136 in the file, 1,126 lie in two bands 12 um wide, at
x = 14 to 26 um and x = 40 to 52 um, which are the two columns of register
files and their edges. 1,076 of them lie between y = 120 and 200 um, beside
banks 0 and 1 (the columns then stood at y = 64.9 to 200.7 um), and only 7 at
the partitions' west edges. 1,102 are horizontal, 760 of them in cells whose
horizontal capacity is 6 tracks, which is M6 above a macro after the straps.

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:_06585_ net:_06595_ net:net3017 net:net8619 net:top_tx_data\[207\] ...
       comment: capacity:6 usage:9 overflow:3
       bbox = (48.4500, 180.1200) - (49.0200, 180.6900) on Layer -

A ``fakeregfile_128x64`` blocks M1 to M4. A wire crosses a column of them
east-west only on M6, because M5 and M7 run north-south, and M6 also carries
the top's straps. The transmit path runs from the ``fab_tx`` pins in the north
half of the west edge to the spray registers beside the partitions, and it
crossed both columns: the spray's outputs (``top_tx_data``) crossed the east
column, and the credit table and the read data on their way to the egress
(``u_credit_table.outstanding``, ``u_rx_datapath.bank_data``) crossed the west
one. The placer does not see that the macros block those layers, so it put 39%
of the spray registers west of the west column.

Fix
===

The two columns now stand at the south end of the west strip, bank 3 on the
lower edge of the core (``flow/floorplan_tl_port.tcl``), beside the receive
path whose ``fab_rx`` pins take the south half of the west edge. The north
half of the strip, where the transmit path runs, has every layer free for
east-west wires. The order of the banks, their orientation, the columns' x
positions and the pins are unchanged. The placer then put 78% of the spray
registers east of the east column, next to the partitions.

.. code-block:: text

   M4              667591        131204           19.65%             0 /  0 /  0
   M6              435002         79708           18.32%             0 /  0 /  0
   Total          3754047        941732           25.09%             0 /  0 /  0

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top, placed, ideal clocks at SS
     - Columns centred
     - Columns south
   * - Global route overflow (M4, M6)
     - 1,137 (488, 589)
     - 0
   * - Worst setup slack
     - +53.8 ps (``u_spray.lane[1]``)
     - +58.0 ps (``u_credit_table.outstanding_inverted[84]``)
   * - Total negative slack
     - 0
     - 0
   * - Utilization
     - 74%
     - 74%
   * - Global route time
     - 8 min 34 s
     - 4 min 06 s

Current netlists
================

The RTL changed while this work ran (credit totals of 16 bits and the up
levels on every credit boundary). Synthesized afresh, the top came to 46,313
cells (6,483 um2 without macros, against 40,610 and 5,708 um2) and the
partition to 18,347. A new stand-in partition was placed from the
partition's scripts of the same time, with its macros at both ends of the
core. With the columns at the south end and the same settings, the top's
placed cell area rose from 8,088 to 9,183 um2, 55% of the 16,588 um2 of
rows, and global routing stopped in its second round of overflow repair:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 2/10
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (88, 163) usage=65535 limit=3300

A global route of that placement alone, without repair rounds, gave 18,886
(M3 10,829, M5 4,203), against 11,654 for the earlier netlist with the
columns south and 14,846 with them centred, which its repair rounds had
brought to 0 and 1,137. Its markers lie in spots of dense pins: along the
partitions' west edges and in the rows east of the east column beside links
0 and 1, where the receive data of those links (``top_rx_data``) run south to
their receive buffers beside spray outputs (``top_tx_data``). Two more
placements were judged at global route:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top, current netlists, columns south
     - Target density 0.70
     - Target density 0.60
     - 0.70, routability-driven
   * - Global route overflow after 10 rounds
     - stopped (GRT-0228)
     - 31,522 (M3 18,238, M2 5,097)
     - 9 (M6 4, M3 2, M5 2, M2 1)
   * - Worst setup slack
     - +81.1 ps
     - -137.5 ps
     - +29.7 ps (``u_credit_table.consume_outstanding[1]``)
   * - Total negative slack
     - 0
     - -1,461 ps
     - 0
   * - Cells east of the partitions' west edge (port buffers included)
     - not counted
     - 5,194 (2,231 in the north strip)
     - 2,617 (862 in the north strip)

At 0.60 the placer spread the cells beyond the west strip into the strips
beside and above the partitions, from which a wire reaches the west strip
only over the partitions on M7, and both overflow and slack got worse.
Routability-driven placement at 0.70 keeps the cells in the west strip and
spreads its dense spots. Its 9 remaining overflows are 5 cells of the
routing grid at the south-west corner of link 0 (x = 67 um, y = 204 um) and
2 at the east column's edge (x = 42 um, y = 108 um). The top's settings now
use routability-driven placement (``flow/pnr_tl_port.mk``).

The same placement routed globally with the 50 repair rounds of the flow's
global route stage, in a session of its own on ``place.odb`` with the same
layers and adjustment, ends with no overflow:

.. code-block:: text

   M3              870970        365612           41.98%             0 /  0 /  0
   M6              435002         92831           21.34%             0 /  0 /  0
   Total          3750186       1203809           32.10%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:12:28

Flat timing of this placement across both levels (``make flat-timing
FLAT_VIEWS=place``, estimated parasitics and ideal clocks) passes:

.. code-block:: text

   pass flat setup SS: worst slack 7.8 ps, total negative slack 0.0 ps
   pass flat hold SS: worst slack 18.3 ps, total negative slack 0.0 ps
   pass flat hold FF: worst slack 4.5 ps, total negative slack 0.0 ps

Its worst setup path runs from a partition's output register
(``u_link0/u_rx_fifo.top_rx_seq[1]``) through the partition's port buffer to
the request logic of link 0's receive buffer in the top. The top alone,
timed through the partition's view, reports its worst path at +29.7 ps in
the credit table.

Not checked
===========

The partition under the top was a stand-in placed from a copy of the
partition's scripts, so every slack of the top rests on its placed timing
views and is an estimate. The placement with 0 overflow after 50 repair
rounds was not taken through the flow's own global route stage, which runs
after the clock tree and repairs timing first, because the clock tree stage
did not finish (run record *Clock tree trial of the top*). The floorplan
check fails on the current netlist, because 10 of the top's scan chains have
801 registers against its limit of 800. No detailed route was run.
