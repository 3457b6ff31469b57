==============================
Sign-off of the routed partition
==============================

The partition of commit 6eeaee7 (netlist of the RTL frozen at commit
9d656c9, 18,347 cells), detailed-routed with no violation and filled from
the route stage (run record *Clock tree and routing of the partition*,
section Taller outline), was given to a full ``signoff run
signoff/tl_link.toml`` with its views (``make tl_link-abstract``, one
session a corner). Slack and clock figures that touch the window macros
rest on their typical-only views and are estimates.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   FAIL  electrical   11 of 13 items passed
   FAIL  slack        37 of 42 items passed
   PASS  macros       11 of 11 items passed
   PASS  routing      5 of 5 items passed
   FAIL  clocks       14 of 16 items passed
   FAIL  gatesim      0 of 24 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL tl_link (not signed off): 21 passed; failed: gatesim, power,
     ir, slack, clocks, electrical, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Bar
   * - Setup slack, ``func`` at SS
     - -7.3 ps (1 endpoint)
     - 0
   * - Hold slack, ``func`` at FF
     - -6.9 ps (169 endpoints, all SI pins)
     - 0
   * - Hold slack at TT
     - -0.9 ps (3 endpoints)
     - 0
   * - Clock latency, skew, port skew at SS
     - 262 ps, 60.5 ps, 38.3 ps
     -
   * - Clock slew at TT
     - 118.4 ps (129 pins)
     - 60 ps
   * - Utilization
     - 54.5%
     -
   * - Wire, vias
     - 186,160 um, 236,536
     -
   * - DRC
     - 0 judged, 18,340 markers in 13 rules that stock blocks break too
     - 0

What failed, and why:

* ``slack``: the setup miss is the tag macro's write data ``wd_in[29]``,
  from ``u_tx_fifo.read_pointer[1]`` through the check-bit encoder, and the
  hold misses are scan links inside the transmit FIFO at FF. The flow's own
  report of the filled database read the same figures. The repair stage
  mends them on the routed database (run record above, section Repair on
  the routed database); its route was not yet clean when this record was
  written.
* ``electrical``: two pins at 342 ps of slew against 320 ps, which the repair
  stage's ``repair_design`` mends.
* ``clocks``: the clock slew limit of 60 ps is broken at 129 register clock
  pins of the transmit FIFO's gated entries (entries 1 and 3 almost whole,
  a few of 0, 2 and 7). Each gated branch has a BUFx12 right under its
  ICGx1 and leaves of 7 to 11 registers spread over up to 12 um. Which level
  of those branches makes the slew was not read.
* ``power`` and ``ir`` did not run. Sign-off stops on the locked power
  table, whose ``fakeram_256x128`` entry no macro of the layout matches
  since the window data was split into two ``fakeram_256x64``:

  .. code-block:: text

     power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero

* ``gatesim``: every run failed at its start, on the synthesized and the
  final netlist alike, from random starts and from all ones. The link peer
  of the testbench judged the port's link pins before the first reset had
  reached them:

  .. code-block:: text

     BENCH FAIL: link 1 cycle 0: flit from the port has crc fda42b5d, expected f9fa7f3c

  The peer now judges the pins from the fourth edge of the first reset, as
  the top's checks already did. A second run then showed two more faults of
  the same kind: Verilator took the reset's fall at time zero for no edge,
  so the asynchronous reset stages acted one edge late
  (``fab_tx_ready is high during core reset`` at the fourth edge), and the
  receive buffer's overflow assertion judged the simulator's start values
  before the synchronized reset had acted. The testbench now lowers
  ``rst_n`` 1 ps after time zero, and the top's three overflow assertions
  wait for a first reset. The partition's own ``rx_fifo`` assertion was left
  as it is, because a change there alters the partition's synthesis (48
  cells fewer on a trial), and gate-level runs of the partition never
  simulate its RTL. The synthesized partition from the current RTL is
  byte-identical to the one that was routed. With these changes the
  gate-level runs pass:

  .. code-block:: text

     PASS  gatesim      24 of 24 items passed, 258 s
* ``record``: ``runs/signoff.csv`` had no row for the partition.

A second full run, after the gate-level fixes and with ``--record`` (which
writes ``runs/signoff.csv``), found every remaining miss on the pending
list:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   SIGNOFF OPEN tl_link (not signed off): 22 passed; open: power, ir, slack,
     clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
     goals, faults, record

Rebuilt tree, final database from the repair stage
==================================================

The partition was built again from its placed database with the tree
stage of commit d846ca2 (clock buffers at their loads, chains from clock
leaves), and its final database taken from the repair stage (run record
*Partition tree with buffers at their loads, and rerun*). A full run with
``--record`` (4 threads, 28 min) read:

.. code-block:: text

   OPEN  electrical   6 of 13 items passed
   OPEN  slack        41 of 42 items passed
   OPEN  clocks       14 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN tl_link (not signed off): 22 passed; open: power, ir, slack,
     clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
     goals, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Commit 6eeaee7, route stage
     - Commit d846ca2, repair stage
   * - Setup slack, ``func`` at SS
     - -7.3 ps (1 endpoint)
     - -53.2 ps (9 endpoints, TNS -290.9 ps)
   * - Hold slack
     - -6.9 ps at FF (169 endpoints)
     - +3.0 ps
   * - Clock slew at TT
     - 118.4 ps (129 pins)
     - within 60 ps
   * - Port-register skew of ``clk``
     - 38.3 ps at SS
     - 57.1 ps at SS, 45.8 ps at TT (``u_tx_fifo.in_data[55]``)
   * - Slew pins over 320 ps at SS
     - 2
     - 8 (``clone3914/A`` 333 ps), and ``port_buffers`` on ``scan_in[5]``,
       ``[7]``, ``[8]``
   * - Cell area, wire
     - 3,446.7 um2, 186,160 um
     - 3,422.7 um2, 194,475 um

The causes of the new misses are in the run record named above: the tag
macro's clock pin on an early leaf and a clone on a long wire for setup,
clones without a wire estimate for slew, and the restitched chains'
removal of the scan port buffers.

Not run: sign-off of the top on a layout made with this partition's
abstract (the top's layout still holds the abstract of commit 6eeaee7).
