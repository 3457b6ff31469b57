=========================================
Top clock tree with chains in leaf order
=========================================

The first clock tree of the top (run record *Clock tree trial of the top*)
stopped its hold repair at 11,461 buffers (``RSZ-0060``) with most misses on
scan inputs, because chains stitched by location before the tree join
registers of different branches. Two changes followed, and the top of commit
81ad4d7 (46,325 cells, 18 own chains) was placed and taken through the tree
again with the stage scripts of commit 10a5026, 4 threads:

* ``flow/scan_reorder.tcl`` walks each own chain after the tree and stitches
  it again with its registers grouped by the net that clocks them, so that a
  chain crosses between clock nets once a group. Members and length stay.
* Hold is repaired to a margin of 0 at FF (run record *Hold margin of the
  partition's tree*).

The partition under the top was a stand-in: its views were written from the
partition's tree-stage database (commit 9d656c9) with estimated parasitics,
so every figure here is an estimate. The top's constraints were those of
commit 81ad4d7, without the exception on SI setup in ``func``.

.. code-block:: text

   scan_reorder: chain 0 518 registers on 101 clock nets
   scan_reorder: chain 3 518 registers on 158 clock nets
   scan_reorder: 18 chains stitched again, 225 idle buffers removed
   [INFO RSZ-0046] Found 2992 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5034 hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top after the tree, at SS and FF
     - Trial (location order, margin 10 ps)
     - Leaf order, margin 0
   * - Setup after repair
     - -9.3 ps (5 endpoints)
     - +14.4 ps
   * - Hold before repair
     - -105.5 ps
     - -102.8 ps (TNS -60,442 ps)
   * - Hold endpoints repaired
     - 7,632
     - 2,992
   * - Hold buffers
     - 11,461, then ``RSZ-0060``
     - 5,034
   * - Hold after repair
     - -24.8 ps
     - -4.5 ps (TNS -333.8 ps)
   * - Cell area, utilization
     - n/a
     - 48,482 um2, 77%

A chain still passes 96 to 159 clock nets, because its band of the die
holds a few registers of each leaf that it crosses, so about 2,300 links
still join two leaves. Assigning whole leaves to chains would remove most of
them and is not done yet. The hold left at -4.5 ps is on D inputs of
``u_sequencer.beat_data``, whose repair the setup margin of the same paths
limits. Global routing of this database was started afterwards and was
still in its overflow rounds (the 36th of 50, after an hour) when this
record was written, so the top's overflow after the tree is open.
