=====================================================
Partition tree with buffers at their loads, and rerun
=====================================================

The routed partition of commit 6eeaee7 had three misses that led back to its
clock tree (run record *Clock tree and routing of the partition*): 118 ps of
clock slew at TT on 129 register clock pins of the transmit FIFO, hold at
FF on 169 scan inputs of the same FIFO, and a repair route that did not
converge with the 770 hold buffers that those scan inputs needed.

Two changes were made to the tree stage, and the partition was built again
from its placed database of the same commit (``make tl_link-route``, then
``tl_link-repair``, ``tl_link-final`` and ``tl_link-abstract``).

* Clock buffers farther than 12 um from the mean of their loads are moved
  to it after the tree is built and before legalization, deepest first, so
  that each parent follows its moved children (``move_clock_buffers`` in
  ``flow/session.tcl``, ``tl_link_CTS_CLOCK_BUFFER_DISTANCE``). The same
  procedure serves the repair stage, where it stays unused. It moved 69
  buffers, nearly all of them in the eight entries' gated trees, whose
  registers lie on both sides of the tag and low window macros.
* The chains are stitched again from whole clock leaves after the tree
  (``tl_link_SCAN_REORDER = 1``), as the top already was, so that a scan
  link joins two registers of one leaf. Each chain now ends at the end
  nearer the edge of its ``scan_out`` pin, which at the top is the north
  edge, as before, and at the partition the west edge. The first run ended
  chain 6 at x 165 um and its ``scan_out`` path in the functional mode
  missed setup by 29.5 ps at global route.

.. code-block:: text

   clock tree: 69 clock buffers moved to their loads
   scan_reorder: chain 0 463 registers on 49 clock nets
   scan_reorder: 9 clk chains stitched from 438 leaves, 86 idle buffers removed

Results
=======

Clock slew at the tree's register pins was read at SS on each global
route database with the same script (``estimate_parasitics
-global_routing``, an estimate). Sign-off figures are from the final
databases and their extracted parasitics. Paths through the window macros
rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Partition
     - Commit 6eeaee7
     - Tree stage moves, chains from leaves
   * - Worst clock slew at SS, global route estimate
     - 142 ps (166 pins over 60 ps)
     - 75 ps (30 pins over 60 ps)
   * - Global route overflow
     - 0
     - 0
   * - Setup and hold after repair at global route
     - -0.5 ps, -0.3 ps
     - -18.1 ps, -4.4 ps
   * - Detailed route
     - 0 after 11 iterations, 55 min, 8 threads
     - 0 after 10 iterations, 69 min, 8 threads
   * - Routed, extracted, before the repair stage
     - -7.2 ps, hold not recorded
     - -58.6 ps, hold -7.7 ps
   * - Hold endpoints and buffers in the repair stage, 4 ps margin
     - 755 and 770
     - 174 and 209
   * - Repair route of the changed nets
     - 801 after 10 iterations, stopped
     - 0 after 13 iterations, 4 threads
   * - Clock slew at TT, sign-off
     - 118 ps, 129 pins over 60 ps
     - within 60 ps
   * - Setup at SS, sign-off
     - -7.3 ps, 1 endpoint
     - -53.2 ps, 9 endpoints
   * - Hold, sign-off
     - -6.9 ps at FF, 169 endpoints
     - +3.0 ps
   * - Port-register skew of ``clk``
     - within 45.5 ps
     - 57.1 ps at SS, 2 of 792 registers

The repair route ran 3,163, 623, 519, 169, 131, 82, 80, 71, 71, 2, 1, 1 and 0
violations. From the fifth iteration on every marker lay at x 160 to 165
um, y 15 to 35 um, among the receive link's input pins on the east edge,
where the tree's hold buffers already fill the rows to about 75%.

Setup at the tag macro
======================

The worst setup path runs from the transmit FIFO's read pointer to the tag
macro's write data:

.. code-block:: text

   346.4  u_tx_fifo.read_pointer[1]/CLK
   101  106.4   78.5   42.4  516.6 v place1104/Y (BUFx12f_ASAP7_75t_L)
    21   20.4   33.9  178.9  695.5 v clone3469/Y (BUFx16f_ASAP7_75t_L)
   294.9  clock network delay at u_window.u_tag.u_macro/clk
   -53.2  slack (VIOLATED)

Two causes add. The macro's clock pin joins the nearest register leaf after
the tree, which now arrives 51 ps before the read pointer's leaf. And the
repair stage's setup repair cloned the pointer's fan-out buffer onto a wire of
179 ps: that session reads the routed parasitics for the nets that exist
but times new nets with no wire at all (``EST-0027``), so the clone looked
free. The same clones carry the partition's slew misses (``clone3914/A``,
333 ps at SS).

Not run or unchecked
====================

* The tag macro's clock was not moved to a later leaf, and the repair
  stage's setup repair was not limited to sizing and pin swaps; both need a
  new tree stage or repair run.
* The restitched chains connect the first register to the ``scan_in``
  port's net, so the port buffer is left idle and removed:
  ``scan_in[5]``, ``[7]`` and ``[8]`` now meet a register with no buffer
  (sign-off ``electrical``, ``port_buffers``). The top's ``scan_in[3]`` and
  ``[8]`` have the same cause. The fix (take the net at the first register's
  SI) changes both levels' tree stage and was not made.
* The top's repair stage timed the top on the views of the partition of commit
  6eeaee7; the top's sign-off reads the new ones.
