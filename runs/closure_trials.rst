Closure trials: slew, hold margin, partition power
==================================================

Trials on the databases of commit c7e793b (``runs/tl_port_repair_nets.rst``)
toward sign-off at both levels: the top's slew miss, the hold margin at FF,
and the partition's power and drop under the limits as now specified. The
flow changes were made at commits 909f521 (fanout bound, estimated wires,
load splits and hold settings) and cfc8588 (the stage's rename), and tried
in build folders of their own, so the figures below are trial figures and
not those of a clean ``make signoff``.

Slew at the top
---------------

The net that missed the slew limit, ``net17280``, carries the release strobe
of bank 1 of the reorder bitmap (``reorder_bitmap``, ``g_bank[1]``).
``released`` is ``{128{release_here}} & row_onehot`` or the same with
``release_next``, so one strobe reaches every one of the bank's 128 arrival
bits. Synthesis builds it as one ``NAND2x1`` (``_73063_``) whose output feeds
an ``OA21x2`` ahead of each arrival register. The placement repair put a
``BUFx24`` (``place3585``) ahead of all 128 loads, since nothing bounded the
fanout, and the repair stage's first pass then split the long wire behind a
second ``BUFx24`` (``wire17280``) that drove 100 of them over a box of
13.5 x 19.4 um. That pass timed the new net without a wire, because it reads
routed parasitics only for the nets that existed, so the net read under the
limit there and 322.8 ps at SS and 358.7 ps at FF once routed.

Two changes in the flow address it at the cause:

- The top's SDCs carry ``set_max_fanout 64``, which the electrical repair at
  placement and after routing reads. On the placed top of commit c7e793b the
  bound found 46 nets over 64 loads (the largest 138) and put 76 buffers on
  50 nets; a bound of 32 found 304 and put in 463. The partition keeps no
  bound: at 64 it put 35 buffers on its FIFO read pointers and took placed
  setup from +36.1 to -104.5 ps (constraints document, section Design
  rules).
- The repair stage estimates the wire of every net that it makes or changes
  (``estimate_parasitics -placement``, then the routed SPEF again, then a
  placement estimate of each new or changed net), runs the electrical repair
  again until a round changes nothing, and gives half of the loads of a
  slew driver that has no stronger cell to a copy of it (a repeater on a
  wire of under four loads).

The first pass of the new stage on the routed top of commit c7e793b (edits
only, not routed, 4 threads, with the stage's names before the rename):

.. code-block:: text

   eco: 65 new or changed nets on estimated wires
   [INFO RSZ-0034] Found 141 slew violations.
   [INFO RSZ-0038] Inserted 73 buffers in 115 nets.
   [INFO RSZ-0034] Found 42 slew violations.
   eco: electrical repair in 2 rounds
   eco: slew driver _44607_ keeps 0 loads; 1 behind eco_slew_split_0
   eco: slew driver wire17280 keeps 49 loads; 50 behind eco_slew_split_1
   eco: slew driver wire10119 keeps 2 loads; 2 behind eco_slew_split_2
   eco: slew driver wire360 keeps 0 loads; 1 behind eco_slew_split_3
   eco: slew driver wire358 keeps 0 loads; 1 behind eco_slew_split_4

The second round found 42 pins over the margin and changed nothing, because
the electrical repair does not rebuild a net whose parasitics come from the
SPEF; the load split serves those drivers. In a scratch trial of the last
session, one copy of ``wire17280`` at the centre of its far half read 41
and 38 ps on the two nets at placement, against 351 ps before.

Hold margin at FF
-----------------

The worst hold endpoints at FF ended at +0.4 ps in the partition (tag macro
write data) and +1.5 ps at the top (a register file's write data). The
repair stage's timing pass was run again in memory on the clock pass's
database with its own procedures (276 hold buffers, 76 macro-input buffers
and one macro clock buffer in the partition, 498 hold buffers at the top,
as its logs give), and each endpoint's estimate was compared with the
routed, extracted database. The flow's timing and sign-off's agree to the
report's rounding at every endpoint compared (the sign-off SPEFs of the
three corners are the same file as the flow's), so the loss lies between
the pass's estimate and the route.

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 40

   * - Endpoint (FF)
     - Pass estimate (ps)
     - Routed (ps)
     - Cause
   * - partition ``u_window.u_tag.u_macro/wd_in[9]``
     - +12.35
     - +0.41
     - capture 5.75 ps later behind the pass's untimed macro clock buffer;
       data net 2.8 fF lighter once routed (-5.6 ps); no macro-input buffer,
       since the estimate was over the 10 ps threshold
   * - partition ``u_tx_fifo.entries[7].value[23]/D``
     - +4.81
     - +2.80
     - launch net shorter once routed
   * - top ``g_bank[1].g_half[0]`` register file ``wdata_in[53]``
     - +5.85
     - +1.45
     - capture 1.24 ps later through four untimed macro clock buffers; data
       net 1.6 fF lighter after the route of every net
   * - top ``g_bank[1].g_half[1]`` register file ``raddr_in[5]``
     - +10.51
     - +4.79
     - capture 3.96 ps later through four untimed macro clock buffers

Unbuffered macro inputs lost up to 11.9 ps in the partition and 5.7 ps at
the top; other endpoints near the margin lost at most 2.0 and 1.8 ps. The
settings now are a partition hold margin of 5 ps with macro inputs under
16 ps buffered, and the top's macro inputs under 10 ps buffered (its margin
stays 5 ps). On the pass's own estimate these cost 74 more buffers in the
partition (426 against 352) and 194 at the top (692 against 498). The macro
clock buffers' nets are now also estimated (above), which takes part of
the capture loss into the estimate.

Partition power and drop
------------------------

With the power table as now specified, ``signoff run signoff/tl_link.toml
--only power,ir`` on the partition database of commit c7e793b:

.. code-block:: text

   power       total        pass  27.4 mW on the run test=workload, mode func, corner TT
   ir          drop/VDD     pass  0.24386 % (at most 0.5), 1.71 mV at clkbuf_3_5_0_clk_regs (131.328, 20.79)
   ir          drop/VSS     pass  0.283 % (at most 0.5), 1.98 mV at clkbuf_leaf_107_clk_regs (131.436, 42.66)

``make check-ir`` with the top's sign-off of the same commit:

.. code-block:: text

   pass VDD: tl_link 0.244% + tl_port 1.260% = 1.504% (limit 3%)
   pass VSS: tl_link 0.283% + tl_port 1.764% = 2.047% (limit 3%)

The macros' power is what their Liberty views and the power table give, so
these figures are estimates.

Partition trial
---------------

The partition's repair stage was run again with the flow of commit 909f521
on its route of commit 5064805 (4 threads, a build folder of its own), then
fill, GDS and its three views. The clock pass found 7 new or changed nets
and put 12 buffers in for slew in two rounds of electrical repair; its route
stopped once on a pin without access (DRT-1231 at
``u_tx_fifo.entries[2].value[145]/SI``), and the second attempt ended with
no violation. The timing pass estimated 2 new nets (the tag macro's clock
buffer), put in 336 hold buffers at a margin of 5 ps and 92 buffers ahead
of macro inputs under 16 ps (276 and 76 at commit c7e793b), and its route
ended with no violation after 12 iterations (2,867, 400, 304, 109, 98, 76,
67, 54, 11, 9, 9, 0). The flow's final report:

.. code-block:: text

   Design area 5267 um^2 54% utilization.
   worst slack max 13.3
   worst slack min 3.8

``signoff run signoff/tl_link.toml`` on it (3 jobs):

.. code-block:: text

   slack       hold/func/FF        pass  0.00354 ns (at least 0), top_tx_data[126] to u_tx_fifo.in_data[126]/D
   slack       setup/func/SS       pass  0.037435 ns (at least 0), u_tx_fifo.read_pointer[1]/QN to u_window.u_tag.u_macro/wd_in[25]
   electrical  slew/func/FF        pass  0 pins over; worst _26701_/A 0.2614 ns (at most 0.32)
   clocks      slew/func/TT        pass  52.253 ps (at most 60), u_tx_fifo.in_data[35]/CLK; 0 of 4247 pins over
   FAIL  record       20 of 21 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
   SIGNOFF FAIL tl_link (not signed off): 28 passed; failed: record

Every check passed but ``record``, since the run was made without
``--record`` and the power figure is new.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Partition, sign-off
     - Commit c7e793b
     - Trial, flow of 909f521
   * - Setup at SS (output, register)
     - +14.4 ps, +34.2 ps
     - +13.7 ps, +37.4 ps
   * - Hold at FF
     - +0.4 ps (tag macro write data)
     - +3.5 ps (an input port's register)
   * - Hold and macro-input buffers of the timing pass
     - 276 and 76
     - 336 and 92
   * - Power and drop
     - not measured (locked entry)
     - 27.4 mW, 0.24% and 0.28%

Top trial
---------

The top was built again from placement with the fanout bound, on the
partition views of commit c7e793b (a build folder of its own, 8 to 14
threads), so its figures are those of the old partition. Placement put the
bound on every signal net: none of them drives more than 64 loads in the
placed database (only the clock nets, before the tree, do). The stages up
to the route read:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top, flow report
     - Commit c7e793b
     - Trial, flow of 909f521
   * - Placement, setup at SS
     - +32.6 ps
     - +0.9 ps
   * - Clock tree, setup and hold
     - +8.1 ps, -3.3 ps
     - +8.0 ps, -1.5 ps
   * - Global route, setup and hold, overflow
     - -26.0 ps, -6.5 ps, 0
     - +8.1 ps, -1.0 ps, 0
   * - Detailed route, violations by iteration
     - 33,269, 9,003, 8,110, 542, 51, 3, 3, 0
     - 35,204, 9,467, 8,660, 527, 34, 7, 7, 0 (75 min at 8 threads)
   * - Routed and extracted, setup and hold
     - -71.6 ps, -12.3 ps
     - -44.1 ps, -5.8 ps

The repair stage's clock pass first stopped in its route on a pin that no
guide visits (DRT-0222 at ``clkbuf_leaf_413_clk_regs/Y``): the port-skew
move had taken all eight registers of that leaf to another one, and left
its buffer driving nothing. Such a leaf is now taken out with its buffer
(commit fb4212b). Run again, the pass estimated 67 new or changed nets,
repaired slew in two rounds (50 buffers, 44 cells resized), sized 195
drivers and split the loads of one, and its route of every signal net ended
with no violation after six iterations (35,736, 9,638, 8,523, 490, 62, 0).
Extracted, the pass's result read setup -28.3 ps and hold -23.0 ps, with
30 pins over the slew limit on three nets:

.. code-block:: text

   eco_slew_split_0/A                    320.0  508.8 -188.8 (VIOLATED)
   wire10628/A                           320.0  394.5  -74.5 (VIOLATED)
   _63634_/B2                            320.0  372.8  -52.8 (VIOLATED)

The 28 loads of ``net15798`` read 372.8 ps routed. Its driver,
``wire15798``, was put in by the pass's own electrical repair, and the
placement estimate of its net reads 118.2 ps on the same database, so for a
net of this kind (28 loads over 9.7 x 57.3 um) the estimate is about a third
of the routed slew, and timing new nets on estimated wires does not on its
own keep them under the limit. ``eco_slew_split_0`` was a copy of
``wire10628`` on its input net, which doubled the load of the ``scan_mode``
port buffer (508.8 ps routed, 516.1 ps estimated); the split now uses a
``BUFx12`` on the driver's own net instead (commit 12a6220), which has not
been routed yet.
