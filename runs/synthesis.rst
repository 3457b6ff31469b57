=====================
First synthesis sizes
=====================

The first synthesis of both levels (commit 2c63e3f, ``make synth``, Yosys with
LVT and SLVT at SS and DFFHQN flops) gave these counts against the
specification's estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Level
     - Cells
     - Flops
     - SLVT
     - Estimate
   * - ``tl_link``, receive FIFO of 8
     - 20,560
     - 4,794
     - 12.6%
     - 19,000 cells, 4,450 flops
   * - ``tl_port`` own logic
     - 46,120
     - 8,773
     - 15.4%
     - about 20,000 cells, 5,650 flops

.. code-block:: text

   tl_link: 20560 cells, 4794 flops, 2582 slvt (12.6%), 3001 um2 without macros
   tl_port: 46120 cells, 8773 flops, 7101 slvt (15.4%), 6398 um2 without macros

The whole port came to 128,360 cells against about 92,000. Three causes
stand out in the cell lists. DFFHQN, the only flop with a scan twin, has an
inverted output alone, so a register that feeds another register or a port
needs an inverter (2,746 ``INVx1`` in the partition and 3,060 in the top).
The mapping's buffering adds 1,578 buffers in the partition and 5,253 in the
top. The top's 64-destination credit table took about 17,000 cells.

The receive FIFO depth moves the size the most, and any depth from 4 to 12
keeps the throughput. Resynthesized with 4 entries (commit e0bbdcf), the
partition came to 18,759 cells and 4,214 flops, and the workload still moved
4.000 flits a cycle each way. Four entries come nearest the estimate, so the
depth is 4.

.. code-block:: text

   tl_link: 18759 cells, 4214 flops, 2248 slvt (12.0%), 2719 um2 without macros

The credit table was then rewritten to carry destinations instead of one-hot
selects, compare each total once and write the consumed row from one unit,
with the same behaviour at its ports over 2.2 million random cycles against
the earlier module (commit 72e8231). The top's own logic fell to 40,610 cells.

.. code-block:: text

   tl_port: 40610 cells, 8232 flops, 5339 slvt (13.1%), 5708 um2 without macros

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Count
     - First synthesis
     - Now
     - Estimate
   * - Each partition
     - 20,560
     - 18,759
     - 19,000
   * - Top's own logic
     - 46,120
     - 40,610
     - 16,000 to 20,000
   * - Port in all
     - 128,360
     - 115,646
     - about 92,000

The port stays about 26% over its estimate at synthesis. The top's own logic
is within the 48,000 cells that sign-off's size check allows for the locked
plan of 32,000, and the partition within the 57,000 that it allows for the
locked 38,000. Note that those locked sizes are twice the specification's
estimates of 16,000 and 19,000, so they hold the design more loosely than the
requirements do. Both points are listed as open items. Not done: a per-register
choice of flop polarity, which would remove most of the inverters but stores
some registers inverted.
