===========================
Sign-off of the routed top
===========================

The top of commit e765cf6 (45,410 cells synthesized from the frozen RTL),
routed with no violation (run record *Detailed route of the top*, section
Routed, on the current netlist) and filled from its route stage without the
repair stage, was given to ``signoff run signoff/tl_port.toml`` with
every check but ``drc`` (``--only``, 8 threads, 58 minutes, of which the
timing audit took the last 40). DRC of the
top ran on its own (``--only drc``). The partition's views are those of its
routed database (run record *Sign-off of the routed partition*). The
register files and the partition's window macros have typical-only views,
so slack and drop figures are estimates.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   FAIL  structure    5 of 6 items passed
   FAIL  crossings    7 of 8 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   6 of 13 items passed
   PASS  corners      11 of 11 items passed
   FAIL  slack        35 of 42 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        4 of 4 items passed
   FAIL  ir           1 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      5 of 5 items passed
   FAIL  clocks       15 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   OPEN  levels       0 of 1 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF FAIL tl_port (not signed off): 22 passed; failed: structure,
     crossings, ir, slack, clocks, electrical; open: levels; not
     applicable: frozen, antenna, faults; not run: drc, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Bar
   * - Setup slack, ``func`` at SS
     - -75.4 ps (32 endpoints, TNS -714 ps)
     - 0
   * - Hold slack at SS, TT, FF
     - -13.0, -3.8, -5.2 ps (263, 81, 213 endpoints)
     - 0
   * - Slew at SS
     - 98 pins over, worst 433 ps
     - 320 ps
   * - Port register skew, ``clk`` at SS
     - 57.0 ps (192 of 1,711 port registers over)
     - 45.5 ps
   * - Static drop, VSS and VDD
     - 3.40% (23.8 mV) on VSS; VDD within the bar
     - 2.5%

DRC of the top's GDS, run on its own (58 minutes, 6 threads):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3458 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
           note: the deck ran on 151 of the die's 754 windows; --seed draws others
           note: 163216 markers lie in 18 rules that stock blocks break too, and are not judged

Causes
======

Setup misses inside the credit table (``total_dest`` to ``read_base``) and
the slew misses were left by the route stage, which repairs nothing after
the router. Hold misses at every corner run from the transmit ingress
entries to ``u_sequencer.beat_data``. The repair stage mends all three on the
routed database and was not run on the top.

``clocks`` fails on the spread of the port registers' clock arrival at SS:
the egress output lanes arrive at up to 619 ps against a mean of 562 ps.
The tree stage balances the egress gates' branches to 20 ps of the mean
(``CTS_GATE_BALANCE``), but the routed clock nets were not read against it.
``levels`` stays open while the partition's own run reads OPEN.

``structure`` failed on ``fab_tx_keep[0]``, which no logic reads: a beat
counts its flits up to the highest set keep bit, and keep 0 and keep 0001
both count one. It is now listed under ``[[allow]]``.

``crossings`` failed on the core and ring resets, which reach the
partitions' ports straight from the top's ports. Each partition releases
them through its own synchronizer, which its own run checks. Entries of
scheme ``reset`` failed, because a partition's port is no flip-flop; entries
of scheme ``other`` are listed with their reason and not verified by the
command. A run of ``structure`` and ``crossings`` alone then read:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   FAIL  crossings    10 of 11 items passed
           fail pending/*: nothing fails under the pending row tl_port:crossings: remove the row
           note: listed with a reason, and not verified: other/rst_n, other/ring_rst_n

and the pending row was removed. A last run of ``lock``, ``structure`` and
``crossings`` with the committed configuration and pending list read:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    10 of 10 items passed

``electrical`` also names ``scan_in[3]`` and ``scan_in[8]``, which meet
logic with no buffer between; the flow's port buffering was not read for
them.

The drop on VSS peaks at the south-west register file
(``u_rx_datapath.u_reorder.g_bank[3].g_half[0]``), with 160 VSS feed points
against 200 for VDD. The grid over the register files was not read.

Flat timing
===========

``make flat-timing`` read both levels' sign-off netlists and parasitics (the
partition's from a run of ``parasitics`` alone on its unchanged database):

.. code-block:: text

   FAIL flat setup SS: worst slack -75.4 ps, total negative slack -743.4 ps
   FAIL flat hold SS: worst slack -40.5 ps, total negative slack -1742.2 ps
   FAIL flat hold FF: worst slack -15.0 ps, total negative slack -4324.8 ps

The hold miss at SS is on ``fab_tx_dest`` into the transmit ingress, with the
inputs' delays counted from the top's clock arrival. Inside the partitions,
the transmit FIFO's inputs miss hold at FF by 11.5 ps, against 6.9 ps in the
partition alone, as the kit's notes warn (4 to 6 ps worse flat).

Full run on the rebuilt partition
=================================

The partition was then built again (run record *Partition tree with
buffers at their loads, and rerun*), and the top's GDS written again with
its layout. The top's own databases were not rebuilt: they are still the
route stage of commit e765cf6, made with the earlier partition abstract. A
full ``signoff run signoff/tl_port.toml --record`` (8 threads) read:

.. code-block:: text

   FAIL  macros       10 of 11 items passed
   OPEN  electrical   6 of 13 items passed
   OPEN  slack        35 of 42 items passed
   OPEN  ir           1 of 2 items passed
   OPEN  clocks       15 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       0 of 1 items passed
   SIGNOFF FAIL tl_port (not signed off): 24 passed; failed: macros, record;
     open: ir, slack, clocks, electrical, levels

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Earlier partition
     - Rebuilt partition
   * - Setup at SS
     - -75.4 ps, 32 endpoints
     - -75.4 ps, 32 endpoints
   * - Hold at SS, TT, FF
     - -13.0, -3.8, -5.2 ps
     - -11.7, -3.2, -4.9 ps
   * - Slew pins over 320 ps at SS
     - 98
     - 118 (worst ``_52890_/Y``, 439 ps)
   * - Port-register skew of ``clk`` at SS
     - 57.0 ps
     - 57.1 ps, 196 of 1,711 over
   * - Drop on VSS
     - 3.40%
     - 3.40%

The run took 75 minutes, DRC on 151 of the 754 windows among them. It
wrote the top's 20 figures to ``runs/signoff.csv``, so ``record`` failed only
on the pending row that said no such row existed, which was then removed.
``macros`` fails on the partition's abstract, and is now on the pending
list:

.. code-block:: text

   fail lef/tl_link: 10 differences from the LEF that the layout was made with:
     the obstructions on LVTN, the obstructions on LVTP, the obstructions on
     SLVTN, the obstructions on SLVTP, the obstructions on M1 and 5 more

The rebuilt partition's occupied extents moved by up to 0.1 um, and the
abstract bloats each occupied layer to them, so the top must be built again
from its floorplan on the new abstract. That rebuild has started with the
fixes for the drop on VSS, the port-register skew and the scan port buffers
(commit 583806e), in a build folder of its own with 4 threads. Its tree
stage reads a port-register skew of 26.3 ps at SS on the placement estimate,
against 55.9 ps for the routed top's tree, and keeps the port buffers of
``scan_in[3]`` and ``scan_in[8]``. Its global route has no overflow and,
after repair, reads setup +5.8 ps and hold -0.9 ps, against -37.4 ps and
-6.3 ps for the routed top's:

.. code-block:: text

   Design area 51292 um^2 72% utilization.
   worst slack max 5.8
   worst slack min -0.9
   Total          4304605       1252243           29.09%             0 /  0 /  0

Its detailed route then ran with no violation left (31,916, 8,677, 7,598
and on down to 3, 2 and 0 violations; 3 h 8 min at 8 threads). Extracted, the
routed top read setup -48.8 ps (total -2,662 ps; ``u_credit_table``'s
``read_base[26]`` and the reorder bitmap's ``arrived[3]``) and hold -7.9 ps
(total -628 ps), about 55 ps of setup worse than its global route: both
levels' global-route estimates come out optimistic. Its repair stage, with the
edits of the run record *Partition repair stage with clock and port edits*,
was run by hand on it once: it moved 6 stranded cells, buffered
``scan_en`` and ``scan_mode``, found no port register to move, refused a
clock buffer at the register files (their input paths start at the same
macros), repaired 124 slew misses (58 buffers, 22 cells sized) and sized 15
more drivers, repaired setup by sizing and pin swaps alone to +3.7 ps on its
own estimate (60 cells sized, 24 pin swaps), and put in 1,048 hold buffers
at 843 endpoints, leaving 2,772 nets to route again. That route was not
run: the build machine was replaced, and this build's databases and logs
were lost with it. The figures here are from notes taken while it ran.

The top was then started again from its floorplan on the partition rebuilt
at commit c8c4f19 (commit abafcf7, 6 threads). Its tree stage read setup
+13.2 ps and hold -2.3 ps on the placement estimate; its global route has no
overflow and, after repair, reads:

.. code-block:: text

   Design area 51436 um^2 72% utilization.
   worst slack max -37.5
   worst slack min -3.1
   link_up[1]/D (SDFHx1_ASAP7_75t_L)    1496.9 1534.3  -37.5 (VIOLATED)
   window_empty[1]/D (SDFHx1_ASAP7_75t_L) 1494.3 1531.0  -36.7 (VIOLATED)
   Total          4305196       1293171           30.04%             0 /  0 /  0

The two worst paths end at the top's registers of the partitions' status
outputs, and neither begins at a partition. Both run from the core reset
synchronizer in the west strip through an AND gate that the placement left
in the strip east of the partitions (``_55962_`` at x = 252 um), although
each of its pins connects to the west strip, so their wires cross the
partitions twice with no row for a buffer on the way (267 ps and 187 ps of
wire, 566 ps of slew at ``place5952/A``). Five cells lie so: two AND gates
and three buffers, the same as in the earlier rebuild. The repair stage moves
such cells into the box of what they connect to (``REPAIR_STRANDED_DISTANCE``
of 60 um), so the detailed route was started on this global route
(12 threads); the next endpoints read -12 ps (the reorder bitmap's
``arrived[3]``).

Flat timing on both levels' new sign-off views then read:

.. code-block:: text

   FAIL flat setup SS: worst slack -75.4 ps, total negative slack -1915.1 ps
   FAIL flat hold SS: worst slack -37.7 ps, total negative slack -1164.0 ps
   FAIL flat hold FF: worst slack -13.0 ps, total negative slack -951.9 ps

The setup total now holds the four partitions' misses at the tag macro; the
hold total at FF fell from -4,324.8 ps as the partition's hold was met.

Route and sign-off on the current partition
============================================

The detailed route of that global route (commit 122026f, 12 threads) ended
with no violation after eight iterations (32,015, 8,645, 7,713, 454, 17, 1,
1 and 0), in 1 h 02 min of routing and 1 h 13 min in all, with a peak of
29 GB. Extracted, the routed top reads:

.. code-block:: text

   Design area 51436 um^2 72% utilization.
   worst slack max -55.1
   tns max -3193.7
   worst slack min -8.0
   tns min -323.9
   u_credit_table.read_base[48]/D (SDFHx1_ASAP7_75t_L) 1471.2 1526.3  -55.1 (VIOLATED)
   u_rx_datapath.u_reorder.u_bitmap.arrived[3][78]/D (SDFHx1_ASAP7_75t_L) 1476.7 1526.0  -49.3 (VIOLATED)

128 pins are over the 320 ps slew limit at SS (worst ``_53311_/Y``,
409 ps). The worst path is one that sizing alone can mend: the credit
table's ``total_dest[23]`` (an ``SDFHx1``) drives twelve loads at 186 ps of
slew, a ``NOR2x1`` drives eight, and an ``AO221x1_SL`` drives 24 fF at
276 ps.

The repair stage's first pass (clock edits) then moved nine cells as
stranded, buffered ``scan_en`` and
``scan_mode``, found no port register to move and sized 8 slew drivers:
91 cells changed and 183 nets to route again. Its route stopped in each of
its four attempts at the start of its third iteration (3,928 and 610
violations before it), every time on a scan pin of a receive buffer
register that the pass had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_rx_datapath.g_link\[3\].u_buffer.g_slot\[1\].flit\[6\]/SE does not have access point
   [ERROR DRT-1231] Pin u_rx_datapath.g_link\[0\].u_buffer.g_slot\[1\].flit\[86\]/SI does not have access point
   [ERROR DRT-1231] Pin u_rx_datapath.g_link\[0\].u_buffer.g_slot\[1\].flit\[49\]/SI does not have access point
   [ERROR DRT-1231] Pin u_rx_datapath.g_link\[0\].u_buffer.g_slot\[0\].flit\[49\]/SI does not have access point
   clock route: DRT-1231 in each of four attempts

None of the cells that the pass moved or sized lies within 3 um of the
first two; the buffers of its slew repair were not located.
The router's pin access found an access point for every standard cell pin
(``#stdCellPinNoAp = 0``), so the pins lose their access later, when the
third iteration rips up a region's routes. Each attempt took about 27
minutes, since the first two iterations each cover the whole top
(12 minutes at 12 threads). The partition's repair routes, where the same
retry served, stopped once each. The final database is therefore taken
from the route stage again (``tl_port_FINAL_FROM``), without the repair
stage's edits.

A trial then took the same edited database, removed every signal net's
wires and routed them all again from the kept guides (12 threads, a scratch
build folder). It ended with no violation after six iterations (33,098,
9,147, 7,580, 256, 8 and 0) in 43 minutes, with no DRT-1231, and the top's
repair stage now reroutes every signal net (``tl_port_REPAIR_REROUTE = all``).
Extracted, that database read:

.. code-block:: text

   worst slack max -138.9
   tns max -4664.2
   worst slack min -6.2
   u_credit_table.read_base[50]/D (SDFHx1_ASAP7_75t_L) 1470.8 1609.7 -138.9 (VIOLATED)

with 50 pins over the slew limit, against 128. Setup is 84 ps worse than
the route stage's, and the worst path runs through ``_43910_`` (an
``OR3x1``), one of the nine cells that the pass moved as stranded, from
(77.3, 177.4) to (40.4, 205.7) um. The ``NAND2x1`` ahead of it drives a net of
16 loads, whose wire went from 4.85 fF to 27.04 fF and whose slew is now
454 ps. The stranded rule leaves out nets of more than eight pins when it
forms the box that a cell is moved into, so it moved this cell away from
the loads of its own input net, and the pass timed that net on the route
stage's parasitics, where neither its slew repair nor its report saw the
longer wire. The timing pass, which times the routed first pass on its own
extraction, has not been run on it, and whether sizing alone can recover
those paths is not known.

The top filled from its route stage (commit bfc384b; ``abstract: tl_link
agrees`` with the current partition abstract) was given the full
``signoff run signoff/tl_port.toml --record`` (15 cores, 25 minutes, DRC on
151 of 754 windows). The partition's views are those of commit c8c4f19, and
the register files' and window macros' views are typical only, so slack
and drop are estimates:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    10 of 10 items passed
   OPEN  electrical   7 of 13 items passed
   OPEN  slack        35 of 42 items passed
   FAIL  macros       11 of 12 items passed
           fail pending/*: nothing fails under the pending row tl_port:macros: remove the row
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row tl_port:ir: remove the row
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  clocks       14 of 16 items passed
   SIGNOFF FAIL tl_port (not signed off): 24 passed; failed: macros, ir;
     open: slack, clocks, electrical, levels

The two failures are pending rows that no longer apply, since the top is now
built on the current abstract and its drop is within its share; both rows
were removed after the run. A run of ``macros``, ``ir``, ``slack``,
``clocks`` and ``electrical`` alone after that (``--only``, a folder of its
own) passed ``macros`` and ``ir`` and left the other three open on their
rows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Bar
   * - Setup slack, ``func`` at SS
     - -55.1 ps (148 endpoints, TNS -3,197 ps)
     - 0
   * - Hold slack at SS, TT, FF
     - -4.6, -2.1, -8.0 ps (13, 4, 139 endpoints)
     - 0
   * - Slew at SS, TT, FF
     - 128, 18, 20 pins over, worst 409 ps
     - 320 ps
   * - Clock slew at TT
     - 67.7 ps at ``u_rx_datapath.u_egress.read_first_bank[2]/CLK`` (2 pins)
     - 60 ps
   * - Port register skew, ``clk`` at SS
     - 26.9 ps (none of 1,711 over)
     - 45.5 ps
   * - Static drop, VDD and VSS
     - 1.26% and 1.77%
     - 2.5%
   * - Power at TT, ``test=workload``
     - 95.3 mW (60.8 mW in the partitions and register files)
     - none

Against the layout of record before it (commit e765cf6, signed off at
commit 33747bb), setup is 20 ps better, the drop on VSS fell from 3.40% to
1.77% with the bumps from 10 um and the M8 and M9 straps, and the
port-register skew from 57.1 to 26.9 ps with the late gate branches taken
ahead of their delay buffers. Structure and crossings pass.

Flat timing
-----------

``make flat-timing`` on this run's netlist and parasitics and on the
partition's sign-off run of commit 7f88c6d read:

.. code-block:: text

   FAIL flat setup SS: worst slack -55.1 ps, total negative slack -3207.3 ps
   FAIL flat hold SS: worst slack -68.7 ps, total negative slack -21846.3 ps
   FAIL flat hold FF: worst slack -34.5 ps, total negative slack -18969.2 ps

Setup equals the top's own figure. The hold misses were sorted by where
their paths start (up to 3,000 paths a corner): all 977 at SS and 1,067 of
1,268 at FF start at a top input port (worst ``fab_tx_dest[5]``). The top's
constraints count each port budget from the register at the clock's mean
arrival (``at_mean_arrival``), and in the flat design that mean includes
the partitions' 17,000 registers, so the input delay is referenced to
496 ps in place of about 600 ps, and every input path loses about 100 ps of
hold. Those figures are not the interface's, and the script does not yet
set the budget from the top's registers alone. Of the others, 124 are the
top's own (worst -8.0 ps, the receive buffers' writes into a register file,
as in the top's sign-off) and 77 lie inside the partitions, at the tag
macro's write data (worst -7.1 ps, against -0.4 ps in the partition's own
sign-off), so hold inside a partition reads about 7 ps worse in the flat
design than alone.

Not run
=======

* The repair stage on the routed top, whose first route stopped on
  DRT-1231 in each of four attempts (run later with every signal net
  routed again: the record *Top repair stage*).
* ``make check-ir``, which needs the partition's drop.
