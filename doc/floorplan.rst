=========================
Floorplan and power grid
=========================

The port is laid out at two levels. The partition ``tl_link`` is placed and
powered once and used four times, and the top ``tl_port`` stacks its four
copies down the east side, with the top's own logic and the reorder banks in
a strip to the west. Each level is built by ``flow/pnr.mk`` in three stages,
each reading the previous stage's database: ``floorplan`` (outline, macros,
pins, rows and taps, scan flop swap), ``pdn`` (power grid) and ``place``
(placement, scan stitch, repair and reports). The partition's placed database
also gives the abstract and timing views that the top uses until the
partition is routed.

Partition outline
=================

The outline follows from the synthesized cell area at the starting
utilization of 54% that the specification sets, with the long side east-west
at about 3:1. Utilization counts cells, tap cells and macros over the core.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - Standard cells of the synthesized netlist (18,759 cells, 4,214 flops)
     - 2,719 um2
   * - Scan flops, 4,214 x 0.073 um2 more for ``SDFHx1`` than ``DFFHQNx1``
     - 307 um2
   * - ``fakeram_256x128`` (16.72 x 84.0 um) and ``fakeram7_256x34`` (8.93 x 42.0 um)
     - 1,780 um2
   * - Tap and end cells, about 1,000 of 0.029 um2
     - 29 um2
   * - Sum
     - 4,835 um2
   * - Core at 54%
     - 8,954 um2

A 3:1 core of that area is 163.9 x 54.6 um. The die sides are snapped so that
the partition lands on the top's grids wherever it is placed: the height to a
multiple of 2.16 um (8 rows of 0.27 um and 45 M4 tracks of 0.048 um) and the
width to a multiple of 0.432 um (8 sites of 0.054 um and 9 M5 tracks). With
a 1.08 um margin on every side the die is 168.048 x 56.160 um and the core
165.888 x 54.000 um, which starts at 54.0% and is 2.99:1. The margin keeps
cells off the pin edges and lets the M6 straps run to the die edge.

Window macros
-------------

The ``fakeram_256x128`` is 84 um tall and cannot stand upright in a 54 um
partition, so both window macros are turned by R90 and lie along the north
edge of the core, 84.0 x 16.72 um and 42.0 x 8.93 um, with their pins facing
south into the logic. Every pin of these macros is on one edge, in the order
read data, write data, address and controls. Turned by R90, the write data
and the controls are at each macro's west end and the read data at its east
end, so the two macros sit side by side in data-flow order: the data macro
at the west, where the transmit FIFO writes it, and the tag macro east of it,
whose read data and the data macro's meet at the correction and CRC logic on
the way to the east edge.

.. list-table::
   :header-rows: 1
   :widths: 30 15 25 30

   * - Instance
     - Orientation
     - Lower left corner
     - Placed size
   * - ``u_window.u_data.u_macro``
     - R90
     - 21.000, 38.352 um
     - 84.00 x 16.72 um
   * - ``u_window.u_tag.u_macro``
     - R90
     - 105.000, 46.128 um
     - 42.00 x 8.93 um

The two abut, and both lower left corners lie on 0.024 + 0.048k um, which puts
every macro pin on an M5 track and its y centre on an M4 track. The row
segments west of the data macro and east of the tag macro are 18.8 um long,
more than the 14 um below which a row beside a macro gets no tap. The keep-out
around the macros is 1.08 um at the sides and 2.16 um on the pin side, where
no rows are made, so that the pins can be reached on M5 from the south.

Transmit and receive placement
------------------------------

No region or fence is used. The transmit path runs from the ``top_tx`` pins
in the middle of the west edge through the transmit FIFO to the macros' write
pins and from their read pins through correction and CRC to the ``lnk_tx``
pins in the upper half of the east edge, so the placer pulls it along the
middle rows under the macros. The receive path runs from the ``lnk_rx`` pins
in the lower half of the east edge to the ``top_rx`` pins in the lower half
of the west edge and has no macro, so it settles in the south rows. Fences
would add a legalization hazard (clock and repair buffers join no group)
and gain nothing that the pins and macros do not already fix.

Partition pins
--------------

All signal pins are on M4, 0.024 x 0.192 um, on M4 tracks, spread evenly over
the core's height in the order below, north first, with every bus from its
most significant bit down. The supply pins are the M6 straps.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Ports, north to south
   * - West
     - ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``,
       ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``,
       ``top_tx_next_seq``, ``top_tx_valid``, ``top_tx_tag``, ``top_tx_data``,
       ``top_tx_credit``, ``clk``, ``rst_n``, ``top_link_up``,
       ``top_link_failed``, ``top_window_empty``, ``top_rx_head``,
       ``top_rx_valid``, ``top_rx_seq``, ``top_rx_data``, ``top_rx_update``,
       ``top_rx_credit``
   * - East
     - ``lnk_tx_valid``, ``lnk_tx_kind``, ``lnk_tx_lseq``, ``lnk_tx_tag``,
       ``lnk_tx_ack``, ``lnk_tx_data``, ``lnk_tx_crc``, ``lnk_tx_credit``,
       ``lnk_rx_credit``, ``lnk_rx_valid``, ``lnk_rx_kind``, ``lnk_rx_lseq``,
       ``lnk_rx_tag``, ``lnk_rx_ack``, ``lnk_rx_update``, ``lnk_rx_data``,
       ``lnk_rx_crc``

The west edge holds 394 pins and the east edge 421 on 1,125 M4 tracks each,
so pins stand two tracks apart at the closest. The ring and scan ports sit
in the north-west corner beside the data macro, where the ring node is
placed.

Partition power grid
--------------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Width
     - Pitch of a pair
     - Use
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rails on every row boundary
   * - M5
     - 0.12 um
     - 2.7 um
     - vertical straps, cut at the macro keep-outs
   * - M6
     - 0.288 um
     - 4.32 um
     - horizontal straps over the whole die, the supply pins

The M5 straps take about 14% of the M5 tracks. Signal routing uses M5
little (2.5% of its capacity in the placed partition's global route, against
42 to 47% on M2 and M4), so the straps stand close to shorten the M1 and M2
rail spans, which carry the cells' current sideways to the nearest strap. M6
carries no signal in the partition, so its straps are wide and dense, and
they are the pins that the top joins from M7. Turned by R90, the macros' M4
rails run north-south beside the M5 straps and cannot meet them, so each rail
is joined from every M6 strap that crosses it by a stacked V4 and V5 via.

The static drop inside the partition is limited to 0.5% of the supply. A
trial analysis of the placed partition (OpenROAD's ``analyze_power_grid``,
fed over the whole M6 grid, at the slow corner) with power from a 0.2 input
activity propagated through the netlist gave these figures.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Grid
     - Power
     - Average drop
     - Worst drop
   * - M5 straps 5.4 um apart
     - 55 mW
     - 1.35 mV
     - 37 mV
   * - M5 straps 2.7 um apart
     - 55 mW
     - 0.60 mV
     - 19 mV

The worst drop sits in both runs in one spot of about 10 x 4 um at (85, 27)
um, where 116 cells draw 3.4 mW by the propagated activity, about 100 uW
each, which no cell of that size draws at 1.1 GHz. The grid there is as
regular as elsewhere. The activity model is at fault at that spot, so the
worst figure is not a measure of the grid; the average drop (0.1% of the
supply) is. The power is over three times the specification's estimate of
16 mW. These are estimates, and the sign-off drop with the workload's
activity is the figure that counts.

Trial route of the macro pins
-----------------------------

The macro pins were routed alone on a placed stand-in netlist before the full
run: every net not connected to a window macro was removed, and the rest
went through global and detailed routing on M2 to M5 over the real grid (a
trial in the build folder, not a stage of the flow). Global routing passed.
Detailed routing stopped in pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_data/rd_out[0] (fakeram_256x128).
   [ERROR DRT-0073] No access point for u_tag/rd_out[0] (fakeram7_256x34).

The router stops at the first pin without access, so further trials kept one
or a few macro pins connected at a time. Every pin of a macro turned by R90,
R270, MXR90 or MYR90 fails in the same way, with or without the power grid,
with the pins on or off the M5 tracks, and with the macro moved. In R0, MX, MY
and R180 every pin is reached. The macros' pins are 24 nm squares on M4 at
the macro edge, and M4 is a one-direction horizontal layer in the kit
(``RECTONLY``, ``RIGHTWAYONGRIDONLY``). Upright, a pin on the west or east edge
is left on M4 in its own direction. Turned, it sits on the south edge, where
M4 would have to leave it north-south, and the router also finds no legal
up-via from M5 onto it. With ``RECTONLY`` removed from M4 in a run-time copy of
the technology LEF, all access points are found, but the router's following
step did not end within 15 minutes.

The turned macros are therefore not routable with the kit and router as
installed, and this floorplan stands only until that is resolved. The
resolutions are open:

* Upright macros. The data macro then needs a partition at least 86.4 um
  tall. At 54% that partition is about 110 x 86 um (1.3:1), and at 3:1 it is
  about 259 x 86 um at 24%. Either way the four partitions and three
  channels make the top about 385 um tall and, at 1.1:1, 350 um wide.
* Wrong-way M4 access to the turned pins. This is ruled out. With the
  partition's real placement, its macro nets alone routed clean in five
  detailed-route iterations against a technology LEF without M4's
  ``RECTONLY``, but the router's own checker, reading the same routing with
  the kit's technology LEF, reports 942 markers (940 ``Rect Only`` and 2
  ``Lef58Enclosure`` on M4). The access that the router builds is an L-shaped
  M4 patch, which the kit does not allow.
* Window data in two ``fakeram_256x64`` (16.72 x 42.0 um each) side by side,
  as the reorder banks pair two register files. Upright, both fit the 54 um
  core with the tag macro, which keeps the outline, the 54% start and the top
  as planned. This changes the specification's macro list and its locked
  macro power, so it needs the customer's agreement.

Top outline
===========

The top's height is set by the stack of partitions and its width by the
ratio of 1.1 that the specification sets.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Height
   * - South margin, and four rows under link 3 so that the partitions sit
       on the 2.16 um grid
     - 2.16 um
   * - Four partitions
     - 4 x 56.16 = 224.64 um
   * - Three plain channels, 10.8 um each (5 x 2.16 um, within the 12 um allowed)
     - 32.40 um
   * - North strip of rows for ring and scan buffers and the ring's return stages
     - 5.40 um
   * - North margin
     - 1.08 um
   * - Die height
     - 265.68 um

At 1.1:1 the die is 265.68 / 1.1 = 241.53 um wide, rounded up to 241.92 um
(a multiple of 0.432 um), and the ratio is 1.098. East of the partitions a
5.4 um strip of rows holds the buffer of every link port, so the partitions'
west edges stand at x = 241.92 - 1.08 - 5.4 - 168.048 = 67.392 um, and the
west strip is 66.31 um wide. The partitions are placed R0 in link order with
link 0 at the north. The channels are plain: the rows at their height end
0.54 um west of the partitions, and the channels carry only wires and the
top's grid. A first placement with rows in the channels and a target density
of 0.50 put 9,400 of the top's cells into the channels and 3,600 into the
east strip (credit table and spray logic), because the west strip was nearly
full at that density and the placer does not see that the partitions block
M1 to M6. Global routing then overflowed by about 40,000 (17,600 of it over
the partitions, where only M7 is free). The channels now have no rows, and
the top is placed at a target density of 0.70, so that its logic stays in
the west strip.

Reorder banks
-------------

The eight ``fakeregfile_128x64`` (8.36 x 33.6 um) stand in two columns in the
west strip, both halves of a bank side by side at one height, bank 0 at the
north. The west column (half 0) is mirrored (MY) so that its pins face east
and the east column (half 1) stays R0 with its pins facing west, so that both
face the reorder logic between them. Upright, their M4 pins are reached on M4
in its own direction.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Column
     - Place
   * - West, half 0, MY
     - x = 16.2 um, 14.6 um of rows to its west for ingress and egress
   * - Reorder logic
     - 16.2 um of rows between the columns
   * - East, half 1, R0
     - x = 41.84 um, 16.1 um of rows to its east for spray and receive buffers
   * - Both
     - four banks 33.6 um tall and 0.48 um apart, centred on the die's height

The ingress, credit table and spray run along the middle, across the gaps
between the banks and over them on M5 to M7, to the spray registers beside
the partitions' ``top_tx`` pins.

Top pins
--------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Edge
     - Layer
     - Ports, in order
   * - West
     - M4
     - north to south: ``fab_tx_valid``, ``fab_tx_ready``, ``fab_tx_dest``,
       ``fab_tx_keep``, ``fab_tx_data``, ``clk``, ``rst_n``, ``fab_rx_valid``,
       ``fab_rx_ready``, ``fab_rx_keep``, ``fab_rx_data``; ``clk`` and
       ``rst_n`` fall at the centre of the edge
   * - North
     - M5
     - west to east, over the west strip:
       ``ring_in_*``, ``ring_clk``, ``ring_rst_n``, ``ring_out_*``,
       ``scan_en``, ``scan_mode``, ``scan_in[51:0]``, ``scan_out[51:0]``
   * - East
     - M4
     - ``lnk0_*`` to ``lnk3_*``, each level with its partition's own
       ``lnk_*`` pin, so that each crosses the east strip straight through its
       port buffer

Rows and taps
-------------

Rows are cut 0.54 um around every macro and end at the channels as above.
The strip east of the partitions keeps its 4.9 um rows, which is less than the 14 um of other rows beside
macros: on this platform the end cell of every row segment is itself a tap
cell (``TAPCELL_ASAP7_75t_L``), so each port buffer there lies within 5 um of
a tap along both wells. Row segments shorter than 4 um are removed.

Top power grid
==============

The top's own rows have the partition's M1, M2, M5 and M6 grid. Over the
whole die a mesh carries the supply from the bumps to it and to the
partitions.

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - Layer
     - Width
     - Pitch of a pair
     - Use
   * - M7
     - 0.544 um
     - 10.8 um
     - vertical straps over the whole die, between the signal wires; joined to
       the partitions' M6 pins and to the top's M6 straps
   * - M8
     - 1.6 um
     - 8.0 um
     - horizontal, power only
   * - M9
     - 1.6 um
     - 8.0 um
     - vertical, power only, fed by the bumps

The vias from M6 to M7 are pitched 0.078 um apart and those from M8 to M9
0.114 um, because the default arrays break the kit's V6 spacing and its
wire checks. The register files' M4 rails run east-west, so M5 straps 2.16 um
apart cross them and join them to the M6 straps.

Bump feed points
----------------

Each rail has C4 bumps 50 um apart, VDD at (25 + 50i, 25 + 50j) um and VSS
offset by 25 um in both directions, where the 16 um pad fits on the die: 25
VDD and 20 VSS bumps. A bump is given to sign-off as the points on the M9
straps of its net under its pad, four points 4 um apart along each strap,
because one point a bump reads about twice the drop. With the M9 straps of a
net 8 um apart every pad covers two of them, and the power grid stage stops
if one covers fewer. The stage writes the points as a ``[power]`` fragment
(``power_sources.toml`` in the level's build folder) for sign-off's sources.

Placement
=========

The placement stage reads the power grid's database and the functional
constraints at the slow corner, and runs in this order:

#. Timing-driven global placement at a target density of 0.60 in the
   partition and 0.70 in the top.
#. The scan stitch by location (``flow/scan_stitch.tcl``), then a check that
   no endpoint is unconstrained.
#. A buffer on every port, then electrical repair. The functional
   constraints hold ``scan_en`` and ``scan_mode`` constant, which hides their
   fanout from repair, so their case analysis is lifted until the electrical
   report.
#. Detailed placement and mirroring, and a legality check.
#. Reports at the slow corner (5% derates and 27 ps setup uncertainty, from
   the constraints) in ``place.rpt``, and a global route for the congestion
   estimate, which is not kept. Its table is in ``place.log`` and its
   overflow markers in ``place_congestion.drc``.

New cells are LVT, so that repair does not raise the SLVT share. The flow
stops on a constraint that matches nothing, an unconstrained endpoint, an
illegal placement or a supply pin off its net. The stage also writes
``place.png``, with the registers of the transmit path in blue, of the
receive path in green and of the ring in grey.

Placement results
-----------------

Figures of the placement run on the netlists of the current synthesis
(``tl_link`` 18,759 cells, ``tl_port`` 46,120 cells), with ideal clocks at
the slow corner. The top is timed with the partition's placed abstract, so
its figures are estimates and leave out paths inside the partitions.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``tl_link``
     - ``tl_port``
   * - Die
     - 168.048 x 56.160 um
     - 241.920 x 265.680 um
   * - Utilization (cells, taps and macros over the core)
     - 55% (4,958 um2)
     - 75% (47,602 um2, of which 37,750 in partitions)
   * - Worst setup slack
     - +14.7 ps (``scan_out[0]``)
     - +87.2 ps (``u_spray.lane[1]``)
   * - Total negative slack
     - 0
     - 0
   * - Electrical violations after repair
     - none
     - none
   * - Global route usage, highest layer
     - M2 49%, M4 44%, M5 3%
     - M3 40%, M5 34%, M2 26%
   * - Global route overflow after 10 rounds
     - 0
     - 937

The top's remaining overflow lies in the west strip beside the west edges of
links 0 and 1, where about 400 partition pins in 56 um meet the spray and
credit logic (786 of it), and over the partitions (142). It is left to the
router.

Floorplan check
===============

``flow/check_floorplan.py`` reads a placed database and holds it and the
flow's settings to these targets (``make check-floorplan``).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Target
     - ``tl_link``
     - ``tl_port``
   * - Utilization of the core
     - 50 to 66%
     - 60 to 85%
   * - Macros and orientation
     - both window macros R90
     - partitions R0, register files R0 or MY
   * - Keep-out, no row or cell inside
     - 1.08 um beside, 2.16 um above and below each macro
     - 0.54 um round each macro
   * - Pin sides
     - ``lnk_*`` east, all others west
     - ``lnk*`` east and level with the partition's pin, ``ring_*`` and
       ``scan_*`` north, all others west
   * - Routing layers
     - the flow's top layer equals the specification's (M5), supply pins on M6
     - the flow's top layer equals the specification's (M7)
   * - Scan chains, from ``scan_in`` to ``scan_out``
     - 10, at most 600 flops
     - 12 own, at most 800 flops

Every row of the partition must also be at least 14 um long, and every row
of the top shorter than that must hold a tap cell. ``make
check-floorplan-fails`` turns the tag macro R270 and moves ``lnk_tx_valid`` to
the west edge in a copy of the partition, and passes only if the check fails.
On the placed partition the check passes, and on that copy it reports 1,173
failures: the macro's orientation, the macro outside the core, rows and cells
inside its keep-out, and the pin off its edge.
