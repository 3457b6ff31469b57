=================================
Trial route of the window macros
=================================

The specification turns both window macros R90 so that they lie along the
north edge of the 54 um partition, and asks for a trial route of their pins
before the full run. The trial kept only the nets of the two macros on a
placed partition, over the real power grid, and routed them on M2 to M5.

Global routing passed, and detailed routing stopped in pin access on the
first pin of each macro:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_data/rd_out[0] (fakeram_256x128).
   [ERROR DRT-0073] No access point for u_tag/rd_out[0] (fakeram7_256x34).

Trials with one pin at a time showed the same for every pin in R90, R270,
MXR90 and MYR90, with and without the grid, on and off the M5 tracks, and with
the macros moved. In R0, MX, MY and R180 every pin is reached. The pins are
24 nm squares on M4 at the macro's pin edge, and the kit's M4 is horizontal
with ``RECTONLY`` and ``RIGHTWAYONGRIDONLY``. Turned, the pin edge faces south
and a pin can only be left north-south, which M4 does not allow.

A second trial removed ``RECTONLY`` from M4 in a run-time copy of the
technology LEF (build folder only) and routed the 345 macro nets of a
placed partition of the current outline (168.048 x 56.160 um). Pin access then
succeeded and detailed routing converged:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1653.
   [INFO DRT-0199]   Number of violations = 719.
   [INFO DRT-0199]   Number of violations = 426.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The same routing read back with the kit's technology LEF and checked by the
router's own checker (``drt::check_drc`` over the whole die) gives 942
markers, all on M4: 940 ``Rect Only`` and 2 ``Lef58Enclosure``. The access is
an L-shaped M4 patch at each pin, which the kit forbids.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Trial
     - Pins reached
     - Markers by the kit's rules
   * - R90, kit's technology LEF
     - none (DRT-0073)
     - not routed
   * - R90, M4 ``RECTONLY`` removed for the router
     - all
     - 942
   * - R0, MX, MY, R180
     - all
     - not routed in full

The turned floorplan is therefore not routable in this kit. The partition and
the top were placed on it for this step, so their placement, timing and
congestion figures stand, but routing waits for a change of the floorplan.
The choices and their costs are in the floorplan document, section Trial
route of the macro pins, and in the design review as item R17. Not run: a
full route of the partition with upright macros, because no outline with
upright macros meets the specification's partition outline.
