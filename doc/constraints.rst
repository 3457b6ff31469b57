===========
Constraints
===========

Each level has one SDC for each mode, ``constraints/tl_link_func.sdc``,
``tl_link_shift.sdc``, ``tl_port_func.sdc`` and ``tl_port_shift.sdc``. They are
written in ps and fF, the units of the ASAP7 Liberty, and are arranged by clock
and then by interface. The same files serve synthesis checks, the flow and
sign-off. They must be read again after clock tree synthesis, with
``clock_tree_built`` set, so that every port budget counts from the mean clock
arrival at the registers (``at_mean_arrival`` of the sign-off SDC library).

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 15 40

   * - Mode
     - ``clk``
     - ``ring_clk``
     - Case analysis
     - Use
   * - ``func``
     - 909 ps
     - 10 ns
     - ``scan_en`` 0, ``scan_mode`` 0
     - normal operation
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` 1, ``scan_mode`` 1
     - scan shift, resets held inactive and clock gates open

Setup is judged at SS (0.63 V, 100 C) and hold at FF. Both modes use a setup
uncertainty of 27 ps and a hold uncertainty of 8 ps on both clocks, and derate
cells and nets by 5% early and late. The SRAM macros have a typical view
only, so their cell delays are derated by 10% instead (``fakeram_256x64`` and
``fakeram7_256x34`` in the partition, ``fakeregfile_128x64`` in the top).

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output carries 10 fF,
except the link outputs in ``func``, which carry 4 fF. The partition's clock
ports are driven too, except in the session that writes the partition's
timing views, which sets the Tcl variable ``timing_view`` before reading the
SDC. ``write_timing_model`` would otherwise count the clock driver into every
arc of the view.

Top port budgets
================

The budgets of the top are the specification's. Each is the external delay
on both sides of the port, counted from the mean clock arrival.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Ports
     - ``func``
     - ``shift``
     - Clock
   * - ``fab_*``
     - 410 ps
     - 5 ns
     - ``clk``
   * - ``lnk*``
     - 320 ps
     - 5 ns
     - ``clk``
   * - ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``
     - 5 ns
     - 5 ns
     - ``ring_clk``
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 410 ps
     - 5 ns
     - ``ring_clk`` for bits 17, 27, 37, 47 and 57, ``clk`` for the rest
   * - ``rst_n``
     - 0
     - 5 ns
     - ``clk``

Scan bits are timed against the clock of their chain. Bits 17, 27, 37, 47
and 57 carry the ``ring_clk`` chains of the top and of the four partitions,
and the other bits carry ``clk`` chains.

Partition port budgets
======================

The partition's budgets are derived from the top's, because every partition
port reaches a top port or a top register through the top's own cells and
wires. The budgets assume that the top's clock tree delivers ``clk`` to the
partitions' registers at the same mean arrival as to its own registers.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - Ports
     - ``func``
     - ``shift``
     - Derivation
   * - ``lnk_*``
     - 360 ps
     - 5.25 ns
     - the top's 320 ps plus 40 ps for its port buffer and the 5 um strip
   * - ``top_*``
     - 545 ps
     - 5.25 ns
     - the top's share of the boundary register-to-register path
   * - ``ring_*``
     - 5 ns
     - 5.25 ns
     - half of a ring cycle on each side, as at the top
   * - ``scan_*``
     - 660 ps
     - 5.25 ns
     - the top's 410 ps plus 250 ps from the north edge to the farthest partition
   * - ``rst_n``, ``ring_rst_n``
     - 0
     - 5.25 ns
     - asynchronous, bounded as given under Exceptions

A ``BUFx4_ASAP7_75t_L`` takes 36 to 38 ps at SS driving 5 fF, which sets the
40 ps added to the link budget. Every signal between the top and a partition
leaves a register and enters a register. Of the 882 ps that remain of the
909 ps cycle after the setup uncertainty, the partition keeps 337 ps on its
side of each ``top_*`` pin: an input reaches its first register, setup
included, and an output leaves its last register, within 337 ps. The top
gets 545 ps for the rest, which is its register's clock-to-output (50 to
70 ps for ``DFFHQNx1`` at SS), its routing across the west strip and the
10 um channel, and the matching setup on the receive side. The larger share
goes to the top because its side of the path is the longer one.

The scan budgets follow the same rule. A partition's scan pins are reached
from the top's north edge over up to about 200 um of repeated wire, taken as
250 ps at SS. In ``shift`` every budget is the top's 5 ns plus that 250 ps.

Design rules
============

Slew and capacitance limits come from the Liberty views; the sign-off
limit on data slew is 320 ps. The top's SDCs add ``set_max_fanout 64``, which
the electrical repair at placement and after routing reads, so that no net
of the top drives more than 64 loads. The reorder bitmap broadcasts each
bank's release strobe to the 128 arrival bits of the bank
(``released`` in ``reorder_bitmap``), and the top of commit c7e793b, built
without the bound, kept 100 of those loads behind one ``BUFx24`` that missed
the slew limit once routed (358.7 ps at FF).

The partition has no fanout bound. Its nets of up to 96 loads are mostly
the transmit and receive FIFOs' read pointers, which select among the
entries. They lie within the FIFOs' columns and meet the slew limit at
every corner. A bound of 64 put 35
buffers on them at placement and took the placed setup slack from +36 ps to
-104 ps (trial on the placed partition of commit c7e793b).

Exceptions
==========

Every exception stands with its reason in a comment right above it. One
exception lies inside one clock, the setup of the scan inputs in ``func``,
and its proof is structural: the case analysis holds every SE pin at 0, and
the scan cell then selects D. There is no multicycle path, and no other
false path between registers of one clock, in either mode.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Exception
     - Modes
     - Reason
   * - ``set_case_analysis`` on ``scan_en`` and ``scan_mode``
     - both
     - They fix the mode. Each input takes 0 in ``func`` and 1 in ``shift``, so
       neither keeps one value in every mode.
   * - ``set_max_delay -ignore_clock_latency 909`` between ``clk`` and
       ``ring_clk``, both ways
     - both
     - The clocks are asynchronous. Each crossing enters a two-register
       synchronizer, or is held stable in its source register while a
       synchronized request or acknowledge is high, so its path is bounded
       to one core cycle instead of timed.
   * - ``set_false_path -hold`` between ``clk`` and ``ring_clk``, both ways
     - both
     - No hold relation exists between asynchronous clocks.
   * - ``set_max_delay -ignore_clock_latency`` from ``rst_n`` and
       ``ring_rst_n``
     - both
     - The resets are asserted asynchronously and released through the reset
       synchronizers, so their paths are bounded to one core cycle past the
       port's budget.
   * - ``set_false_path -hold`` from ``rst_n`` and ``ring_rst_n``
     - both
     - An asynchronous reset has no hold relation to either clock.
   * - ``set_false_path -setup`` to the SI pin of every scan register
     - ``func``
     - With ``scan_en`` held at 0 a scan register takes D, so SI is never
       captured in this mode. The shift mode times the same paths for setup at
       10 ns. Hold stays timed in both modes, because the hold of a shift does
       not depend on the period and the flow repairs hold in ``func``. The
       pins exist from the floorplan on, so the constraint is made only where
       they are found.

Scan insertion
==============

Scan is inserted by two OpenROAD scripts, because ``scan_replace`` fails on
ASAP7. ``flow/scan_swap.tcl`` runs at the floorplan. It replaces every
``DFFHQNx1`` to ``DFFHQNx3`` by the ``SDFHx1`` to ``SDFHx3`` of the same
flavour, keeps the instance name and the D, CLK and QN nets, connects SE to
``scan_en`` and ties SI to the register's own QN until the chains are
stitched. The registers of the reset synchronizers have an asynchronous clear
and no scan twin, so they stay off the chains. Any other sequential cell
without a twin stops the script.

``flow/scan_stitch.tcl`` runs after global placement, ahead of port
buffering. Its own chains are the ``scan_in`` bits that drive nothing and
whose ``scan_out`` bits are tied low, which excludes the bits that the top
passes to the partitions. The last own chain takes the ``ring_clk``
registers, and the others share the ``clk`` registers, each found by tracing
its clock pin through clock gates and buffers to a clock port. The ``clk``
registers are cut by location into bands of equal count, stacked along the
edge that holds the scan pins, and each band is matched to a chain in the
order of its pins along that edge. A chain runs out from the edge along one
half of its band and back along the other, so that both of its ends lie near
its pins. The first register of a synchronizer is always stitched just ahead
of its second register, so no chain ends on it.

``SDFHx1`` has only QN, so each register inverts the value shifted into it.
A chain of odd length ends in an ``INVx2`` and one of even length in a
``BUFx2``, so that ``scan_out`` repeats ``scan_in`` delayed by the chain
length. Counting from ``scan_in``, a register at an odd position holds the
complement of the bit shifted in.

OpenSTA checks SI against the clock whatever the value of SE, so the chains
are timed in ``func`` too and their hold is repaired with the functional
paths. In ``shift`` OpenSTA passes no clock edge through an ``ICGx1`` whose SE
is held at 1, so it leaves the registers behind clock gates untimed in that
mode and lists them as unconstrained. Sign-off times them.

Synthesis
=========

``flow/synth.tcl`` synthesizes one level at a time with Yosys and
``read_slang``. ``make synth-tl_link`` and ``make synth-tl_port`` write
``build/<level>/synth.v`` with a cell report (``synth_report.txt`` and
``synth_stat.txt``). The partition's synthesis keeps the two window macros as
black boxes from their Liberty, and the top's keeps ``tl_link`` and the
register files as black boxes.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Step
     - Setting
   * - reading
     - Every macro's Liberty is read at both levels, because the wrappers of
       the partition are parsed even where the partition is a black box. A
       black-box instance loses its parameters, which hold their defaults.
       An undriven or multiply driven net stops the run.
   * - registers
     - Register names are kept (``splitnets`` and ``rename -wire``) for
       equivalence. Registers map to ``DFFHQN`` of the LVT library, because
       ``DFFHQx4`` has no scan twin and is not used. Clock gates stay as
       instantiated.
   * - logic
     - ABC maps for delay at 909 ps, without the kit's adder map, on the LVT
       and SLVT libraries. SLVT sequential cells and the platform's excluded
       sizes (``*xp*`` and ``*x1p*``) are not used.
   * - netlist
     - Constants are driven by ``TIEHIx1`` and ``TIELOx1`` cells, and each
       port has a cell of its own.

``DFFHQN`` has an inverted output, so a register fed straight from another
register or from a port takes an inverter on its D input. The SLVT share
must stay at or below 25% of the cells, and the cell report gives it for each
level.
