======================================
Upright window macros in the partition
======================================

The window data moved from one turned ``fakeram_256x128`` to two upright
``fakeram_256x64``, with the tag macro upright too. Each of the three stands
42.0 um tall in a 56.16 um die. A macro blocks M1 to M4, and signals route on
M2 to M5 only, so nothing crosses a macro east-west except in the 14.16 um of
die height above and below it. Each floorplan below was placed with
``flow/place.tcl`` on the synthesized netlist of 18,759 cells, and judged by
the global route that placement runs for its congestion estimate (ten
rounds, adjustment 0.25 unless stated). Timing is setup at SS with ideal
clocks.

The first floorplan put the three macros in the middle of the north edge,
the two data halves facing each other across a 17.28 um channel and the tag
macro back to back with the high half, with rows under the macros. Global
routing overflowed by 6,442, most of it as single wires laid across the
macros where the capacity is zero:

.. code-block:: text

   M2              186092        103287           55.50%             4 /  0 / 4831
   M4              197240         61017           30.94%             4 /  0 / 1532
   Total           811813        283172           34.88%             9 /  8 / 6442

A count of the nets whose pins lie on both sides of a vertical line gave 411
to 504 across the macro columns, against 496 tracks that the global router
counts in the free 14.16 um at an adjustment of 0.25, before any wire of the
cells placed there. Every floorplan with a macro in the middle is crossed by
both flit paths there. Rows under the macros were removed in the trials that
followed, so that the bands carry wires only.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Floorplan (placement, then global route)
     - Nets across the worst macro column
     - Overflow
     - Worst setup slack
   * - Middle, data halves facing a channel, rows under the macros
     - 504
     - 6,442
     - +8.7 ps
   * - Middle, data halves back to back, tag beyond a channel, no rows under
     - 706
     - 7,252
     - +30.9 ps
   * - Middle, data halves facing a channel, no rows under
     - 544
     - 4,605
     - +21.9 ps
   * - Same placement, global route only, adjustment 0.15
     - 544
     - 2,077
     - n/a
   * - Same placement, global route only, adjustment 0.10
     - 544
     - 1,016
     - n/a
   * - Ends, against the north edge, no rows under
     - 466
     - 1,115
     - +22.1 ps
   * - Ends, centred on the height, no rows under
     - about 470
     - 523
     - +17.7 ps
   * - Ends, centred, adjustment 0.15 (the floorplan taken)
     - about 470
     - 0
     - +17.7 ps

With the macros at the ends, each end's crossing is mostly the port nets of
its edge (394 west, 421 east), which no placement can shorten, plus the 79
pins of the tag macro at the west. Centring the macros halves the distance
from a pin to its band, and the overflow at the wall's corners fell from
1,115 to 523. A region adjustment cannot raise a region's capacity above the
layer's (``set_global_routing_region_adjustment`` only lowers it further, and
that trial overflowed by 9,882), so the partition's layer adjustment is 0.15.
The bands have no cell pins that would need the reserved tracks.

.. image:: tl_link_floorplan.png
   :width: 70%

The picture is the placement of the floorplan taken, with the registers of
the transmit path in blue, of the receive path in green and of the ring in
grey. No rows are made above or below the macros.

Not tried: fences for the transmit and receive paths, and macros against the
south edge, which is the mirror of the north case.
