========================
Placement of both levels
========================

Both levels were placed at full size on the floorplans of the floorplan
document (commit cc0efdb, ``make place THREADS=8``, 23 minutes for both
levels from synthesis). Timing is at SS with ideal clocks, 5% derates and
27 ps setup uncertainty, scan flops and clock gates in. The top is timed with
the partition's placed abstract and the register files' typical-only views
derated 10%, so its figures are estimates.

.. image:: tl_link_place.png
   :width: 70%

.. image:: tl_port_place.png
   :width: 45%

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``tl_link``
     - ``tl_port``
   * - Die
     - 168.048 x 56.160 um
     - 241.920 x 265.680 um
   * - Placed instances (taps, macros and partitions included)
     - 20,268
     - 49,181
   * - Utilization (cells, taps and macros over the core)
     - 55%
     - 74%
   * - Worst setup slack
     - +14.7 ps
     - +36.1 ps
   * - Total negative slack
     - 0
     - 0
   * - Global route overflow
     - 0
     - 1,112 (M6 581, M4 475)
   * - Scan chains
     - 9 of 459 to 460 flops and 1 of 77
     - 11 of 788 to 789 flops and 1 of 97

.. code-block:: text

   tl_link  worst slack max 14.7   tns max 0.0
            scan_out[1] (output)     222.0  204.5   17.5 (MET)
   tl_port  worst slack max 36.1   tns max 0.0
            u_spray.lane[1]/D        858.5  822.4   36.1 (MET)

The replay path of review item R13 meets with margin in the placed
partition. The window's data macro reads in 239.8 ps (its typical view
derated 10%, so an estimate), and the correction stage after the first
register arrives at 543 ps:

.. code-block:: text

   u_window.u_data.u_macro/rd_out[100]   239.8   arrival 261.8   slack 586.1
   u_window.raw_data[83] -> out_data[63]         arrival 543.3   slack 310.2

Top congestion
==============

The first top placement (commit 5c16ff3) kept rows in the channels between
the partitions and placed at a target density of 0.50. The west strip was
nearly full at that density, and the placer does not see that the partitions
block M1 to M6, so it put 9,400 of the top's cells into the channels and
3,600 into the east strip. Global routing overflowed by 39,998, 17,600 of it
over the partitions where only M7 is free, and setup missed by 17 ps.

.. code-block:: text

   Total          3788815       1381715           36.47%            20 / 20 / 39998

The channels now have no rows, and the top is placed at 0.70, so its logic
stays in the west strip. Overflow fell to 1,112, and setup is met.

.. code-block:: text

   M4              667612        133907           20.06%             3 /  0 / 475
   M6              435002         81245           18.68%             3 /  0 / 581
   Total          3753934       1011079           26.93%            11 /  8 / 1112

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``tl_port``
     - Rows in channels, 0.50
     - No channel rows, 0.70
   * - Overflow
     - 39,998
     - 1,112
   * - Worst setup slack
     - -17.0 ps
     - +36.1 ps

The rest lies in the west strip beside the west edges of links 0 and 1, where
about 400 partition pins in 56 um meet the spray and credit logic, and over
the partitions, whose abstract blocks M1 to M6. It must be cleared before
detailed routing. The partition's macros are still turned R90, which the
trial route showed to be unroutable (``macro_trial_route``), so neither level
goes to routing on this floorplan. Not run: hold analysis, the clock tree,
and flat timing across the levels.
