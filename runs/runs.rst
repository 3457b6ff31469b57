====
Runs
====

One row a run that decided something, newest last. Timing is setup at SS
(0.63 V, 100 C) with ideal clocks, 5% derates and 27 ps uncertainty, from the
flow's own report. The top's figures are timed with the partition's placed
abstract and its typical-only register-file views, so they are estimates.
Hold is not analysed before the clock tree. Area is the placed cell, tap and
macro area over the core. Each run has its record beside this table.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 12 8 8 6 10 6 16

   * - Run (record)
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - First synthesis (``synthesis``)
     - 2c63e3f
     - both
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,001 um2 / 6,398 um2 of cells
   * - Receive FIFO of 4 (``synthesis``)
     - e0bbdcf
     - ``tl_link``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,719 um2 of cells
   * - Credit table rework (``synthesis``)
     - 72e8231
     - ``tl_port``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,708 um2 of cells
   * - Macro pin trial (``macro_trial_route``)
     - 5079322
     - ``tl_link``
     - detailed route of the macro nets
     - n/a
     - n/a
     - n/a
     - 0
     - no access; 942 with M4 relaxed
     - n/a
   * - Top with rows in the channels (``placement``)
     - 5c16ff3
     - ``tl_port``
     - placement, global route
     - -17.0
     - -35.4
     - n/a
     - 39,998
     - n/a
     - 75%
   * - Both levels placed (``placement``)
     - cc0efdb
     - ``tl_link``
     - placement, global route
     - +14.7
     - 0
     - n/a
     - 0
     - n/a
     - 4,958 um2, 55%
   * - Both levels placed (``placement``)
     - cc0efdb
     - ``tl_port``
     - placement, global route
     - +36.1
     - 0
     - n/a
     - 1,112
     - n/a
     - 46,893 um2, 74%
