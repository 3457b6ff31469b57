Sign-off from an empty build folder at commit dc2b214
=====================================================

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a fresh clone of commit
dc2b214 with nothing uncommitted, whose build folder was empty: both levels
from synthesis to GDS, the partition's views, sign-off at both levels and
the project's own checks, in one start (``Makefile``, target ``signoff``).
The steps took 15,660 s (4 h 21 min). Its summary:

.. code-block:: text

   link-layout      pass   3286 s
   port-layout      pass  10375 s
   link-signoff     pass    263 s
   port-signoff     FAIL   1446 s
   flat-timing      FAIL     56 s
   check-ir         pass      0 s
   check-reset-x    pass     52 s
   check-slvt       pass      2 s
   check-scan       pass    129 s
   check-floorplan  pass     26 s
   check-partition-clocks pass     25 s
   9 passed, 2 failed

``flat-timing`` stops at its first failing corner, so the run did not time
the flat design at FF; ``make flat-timing-FF`` was run by itself on the same
build folder after it (below). The figures that ``--record`` wrote are in
``runs/signoff.csv``.

Partition
---------

Synthesis to GDS and its three views in 3,286 s. Every stage up to the
route gave the figures of the earlier runs (``runs/make_signoff.rst``):
18,347 cells synthesized, global route setup -27.2 ps and hold -0.9 ps with
no overflow, detailed route with no violation after 12 iterations (8,530,
1,796, 1,494, 350, 163, 71, 21, 24, 18, 1, 1, 0). The repair stage gave the
figures of the partition's trial of the flow of commit 909f521
(``runs/closure_trials.rst``):

- Routed and extracted, as the clock pass read it: setup -49.0 ps, hold
  -8.5 ps.
- Clock pass: ``scan_en`` and ``scan_mode`` buffered, seven clock drivers
  sized, seven port registers moved to another leaf, 7 new or changed nets
  on estimated wires, 12 slew buffers in two rounds of electrical repair,
  one slew driver sized. Its route stopped once on a pin without access
  (DRT-1231 at ``u_tx_fifo.entries[2].value[145]/SI``); the second attempt
  ended with no violation (692, 172, 174, 11, 11, 0).
- Timing pass, on the extracted clock pass (setup +4.3 ps, hold -23.0 ps):
  the tag macro's clock buffer, 336 hold buffers at a margin of 5 ps and 92
  buffers ahead of macro inputs under 16 ps; its route ended with no
  violation after 12 iterations (2,867, 400, 304, 109, 98, 76, 67, 54, 11,
  9, 9, 0).
- The flow's final report: design area 5,267 um2 (54%), worst setup slack
  +13.3 ps, worst hold slack +3.8 ps.

``signoff run signoff/tl_link.toml -j 14 --record``:

.. code-block:: text

   slack       setup/func/SS       pass  0.037435 ns (at least 0), u_tx_fifo.read_pointer[1]/QN to u_window.u_tag.u_macro/wd_in[25]
   slack       output_setup/func/SS pass 0.013675 ns (at least 0), u_link_init.link_up/QN to top_link_up
   slack       hold/func/FF        pass  0.00354 ns (at least 0), top_tx_data[126] to u_tx_fifo.in_data[126]/D
   electrical  slew/func/SS        pass  0 pins over; worst _20822_/A 0.2905 ns (at most 0.32)
   clocks      slew/func/TT        pass  52.253 ps (at most 60), u_tx_fifo.in_data[35]/CLK; 0 of 4247 pins over
   clocks      port_skew/func/SS/clk pass 0.030579 ns (at most 0.04545)
   power       total               pass  27.43 mW on the run test=workload, mode func, corner TT
   ir          drop/VDD            pass  0.24343 % (at most 0.5), 1.7 mV at clkbuf_3_5_0_clk_regs (131.328, 20.79)
   ir          drop/VSS            pass  0.283 % (at most 0.5), 1.98 mV at clkbuf_leaf_107_clk_regs (131.436, 42.66)
   SIGNOFF PASS tl_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition is signed off. Its figures are estimates where they rest on
the window macros' typical-only views, as sign-off notes.

Top
---

Synthesis, floorplan, grid, placement and tree took about 25 minutes; the whole
level to GDS 10,375 s at 14 threads. Its partition views are the ones that
this run wrote, one session a corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top, flow report
     - Trial, flow of 909f521 on the views of c7e793b
     - This run
   * - Placement, setup at SS
     - +0.9 ps
     - -5.9 ps
   * - Clock tree, setup and hold
     - +8.0 ps, -1.5 ps
     - +10.0 ps, -2.2 ps
   * - Global route, setup and hold, overflow
     - +8.1 ps, -1.0 ps, 0
     - -35.1 ps, -1.3 ps, 0
   * - Detailed route, violations by iteration
     - 35,204, 9,467, 8,660, 527, 34, 7, 7, 0
     - 35,124, 9,961, 8,835, 485, 8, 4, 4, 0 (29.0 GB peak)
   * - Routed and extracted, setup and hold
     - -44.1 ps, -5.8 ps
     - -87.0 ps, -10.7 ps

- Clock pass: one stranded cell moved (``_74524_``, from 51.7, 132.2 um),
  ``scan_mode`` buffered, a ``BUFx12`` at each of the eight partition clock
  pins, 20 fanout splits, 79 new or changed nets on estimated wires, two
  rounds of electrical repair, two slew drivers whose loads went to a
  ``BUFx12`` on their own net (``repair_slew_split_0`` and ``_1``), 177
  drivers sized for slew, 163 nets estimated again after them. Seven split
  nets had no guides and were made again. Route of every signal net: no
  violation after 8 iterations (35,515, 10,076, 8,889, 446, 37, 5, 5, 0).
- Timing pass, on the extracted clock pass (setup -144.5 ps, TNS
  -900.3 ps; hold -18.4 ps; no slew miss in the flow's report): one macro
  clock buffer, 79 slew drivers sized, 108 cells sized and 28 pin swaps for
  setup (its own estimate then -47.6 ps at ``u_sequencer.added/D``), 836
  hold buffers, 166 buffers ahead of macro inputs; route of every signal
  net: no violation after 8 iterations (37,475, 10,316, 9,415, 613, 26, 5,
  5, 0; 39 min).
- Closing stage, on the extracted repair database (setup -70.5 ps, TNS
  -475.3 ps; hold -2.3 ps): 417 cells swapped to slvt in three rounds, none
  taken back for hold; setup -23.2 ps, 7.1% slvt.
- The flow's final report: design area 51,485 um2 (72%), worst setup slack
  -23.2 ps (TNS -28.4 ps), worst hold slack -2.3 ps.

``signoff run signoff/tl_port.toml -j 14 --record``:

.. code-block:: text

   slack       setup/func/SS       fail  -0.02317 ns (at least 0), u_tx_ingress.g_entry[0].select[23]/QN to u_sequencer.added/D; 2 of 11198 endpoints miss, by 0.02838 ns in all
   slack       hold/func/FF        fail  -0.002365 ns (at least 0), fab_rx_ready to u_rx_datapath.u_egress.fab_rx_valid/D; 1 of 20136 endpoints miss, by 0.002365 ns in all
   slack       hold/shift/FF       fail  -0.002365 ns (at least 0), fab_rx_ready to u_rx_datapath.u_egress.fab_rx_valid/D; 1 of 20135 endpoints miss, by 0.002365 ns in all
   slack       hold/func/SS        pass  0.003816 ns (at least 0), fab_rx_ready to u_rx_datapath.u_egress.fab_rx_valid/D
   slack       hold/func/TT        pass  0.002631 ns (at least 0), fab_rx_ready to u_rx_datapath.u_egress.fab_rx_valid/D
   electrical  slew/func/SS        pass  0 pins over; worst _41463_/A2 0.3091 ns (at most 0.32)
   electrical  slew/func/FF        pass  0 pins over; worst _41463_/A2 0.2969 ns (at most 0.32)
   electrical  fanout/func/SS      pass  0 pins over; worst place5206/Y 64 (at most 64)
   electrical  pending/*           fail  nothing fails under the pending row tl_port:electrical: remove the row
   clocks      slew/func/TT        pass  49.621 ps (at most 60), u_rx_datapath.u_egress.g_lane[0].output_lane[124]/CLK; 0 of 8913 pins over
   clocks      port_skew/func/SS/clk pass 0.034779 ns (at most 0.04545)
   power       total               pass  205.3 mW on the run test=workload, mode func, corner TT
   ir          drop/VDD            pass  1.312 % (at most 2.5)
   ir          drop/VSS            pass  1.7856 % (at most 2.5)
   SIGNOFF FAIL tl_port (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, faults, record

Every other check passed: routing, LVS, parasitics, DRC (151 of 754
windows, as the command draws them), equivalence, gate-level simulation,
coverage and mutants among them. The top's power now holds the four
partitions' (4 x 27.4 mW beside the top's own 95.6 mW at commit c7e793b).

The slew limit is met: no pin of either level is over 320 ps at any
corner, so ``electrical`` failed only because its pending row had nothing
left under it; the row is removed. The fanout bound holds every signal net
at 64 loads or fewer.

With the row removed and the new row ``tl_port:slack`` in
``signoff/pending``, ``signoff run signoff/tl_port.toml --only
slack,electrical`` (6 jobs, its own output folder) on the same build
folder:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 254 s
   OPEN  slack        39 of 42 items passed, 254 s
   SIGNOFF PARTIAL tl_port (not signed off): 1 passed; open: slack

Own checks
----------

.. code-block:: text

   FAIL flat setup SS: worst slack -23.2 ps, total negative slack -28.4 ps
   pass flat hold SS: worst slack 3.2 ps, total negative slack 0.0 ps
   FAIL flat hold FF: worst slack -0.3 ps, total negative slack -0.7 ps      (make flat-timing-FF, run after)
   pass VDD: tl_link 0.243% + tl_port 1.312% = 1.555% (limit 3%)
   pass VSS: tl_link 0.283% + tl_port 1.786% = 2.069% (limit 3%)
   pass tl_link: 1352 SLVT of 21676 standard cells, 6.2% (limit 25%)
   pass tl_port: 4036 SLVT of 57157 standard cells, 7.1% (limit 25%)
   pass tl_link: every chain shifts its pattern to scan_out
   pass tl_port: every chain shifts its pattern to scan_out
   pass partition clock slew: 8 partition clock pins at most 60 ps

Flat at FF the worst endpoints are the top's: ``fab_rx_valid/D`` -0.3 ps
and ``link_head[47]/D`` and ``[40]/D`` -0.2 ps; no endpoint inside a
partition misses.

Causes of the top's misses
--------------------------

Setup at ``u_sequencer.added/D`` (-23.2 ps). The clock pass's stranded-cell
rule (``flow/repair_stranded.tcl``) moved the NOR2 ``_74524_`` from
(51.6, 132.0) to (53.1, 201.2) um. It sees its nets through the buffers of
small nets, so the ends it weighed were the sequencer register at y 208 and
the input net's cells near y 190. Both buffers it was seen through,
``place3651`` (its driver) and ``place3628`` (its only load), stayed at
y 132, since they lay inside the box of all the ends, so the path now runs
132 to 201 to 132 to 208 um: 17.5 fF on ``place3651`` and 14.8 fF on the
NOR2, which is already the strongest NOR2 and slvt. Before the move the
gate sat beside both buffers. The capture register is clocked 69 ps before
the launch register. The rule needs to take a gate's seen-through buffers
with it, or to leave a gate whose own neighbours are its buffers.

Hold at ``fab_rx_valid/D`` (-2.4 ps at FF). An input port's register: the
timing pass left it at +5.0 ps or more on its estimate (its margin), and the
route took 7.4 ps of it. At SS and TT it passes (+3.8 and +2.6 ps).

What was not run
----------------

- ``make flat-timing`` stopped after its slow corner; the FF corner was run
  by itself on the same build folder.
- No repair of the three endpoints on the routed database: a scripted ECO
  stage for them, and the stranded rule's fix, are the next step.

Estimate against route
----------------------

A scratch study, not part of the flow or the repository, read each level's
routed database of this run (``route.odb``, before the repair stage) in
OpenROAD with the flow's constraints, timed every signal net of nine or
more pins first on the placement estimate (``estimate_parasitics
-placement``) and then on the route's SPEF, and took the worst slew at the
net's loads. The routed slew over the estimated one:

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 15 15

   * - Level
     - Nets
     - Median
     - 90th percentile
     - 99th percentile
     - Most
   * - ``tl_link``
     - 651
     - 1.13
     - 1.40
     - n/a
     - 2.17 (``net1104``, 97 loads)
   * - ``tl_port``
     - 2,747
     - 1.19
     - 1.49
     - 2.04
     - 3.46 (``net5386``, 12 loads, 87.6 ps estimated, 302.8 ps routed)

The top's worst ratios are nets of 9 to 31 loads in the dense logic at
x 30 to 76 um, y 145 to 217 um, whose routes run about twice their pins'
half-perimeter. The repair stage times the nets that it makes on this
estimate, so it is not a bound on their routed slew; in this run the nets
of the timing pass passed the limit once routed.
