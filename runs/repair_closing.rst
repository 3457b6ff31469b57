Closing edits of the repair stage
=================================

The repair stage (``flow/repair.tcl``) gained edits for the misses that the
sign-off runs of commits c8c4f19 (partition) and 7567dde (top) left, and
both levels' repair stages were run again from their routed databases.

The edits
---------

- Clock drivers (``repair_clock_slew_drivers``, ``REPAIR_CLOCK_SLEW`` =
  60 ps at SS, first pass only): a clock net whose slowest clock pin is over
  60 ps at SS has its driver sized up, one step a round, three rounds. The
  repair session does not time TT, where the specification's 60 ps holds;
  the slews read there were 0.79 to 0.87 times those at SS (top:
  ``read_first_bank[2]/CLK`` 82.3 and 65.2 ps; partition:
  ``u_tx_fifo.in_data[35]/CLK`` 70.4 and 61.4 ps).
- Partition clock pins (``repair_block_clock_buffers``, top only, in
  ``flow/repair_top.tcl``): each of the eight partition clock pins gets a
  ``BUFx12`` beside it. Read on the top's route stage in a session of its
  own: ``u_link0/clk`` and ``u_link2/clk`` from about 220 and 212 ps at SS
  to 30 ps.
- Fanout splits (``repair_split_fanout``, top only): a register or gate with 8
  or more loads on a path with under 20 ps of setup slack keeps its loads
  under 60 ps of slack and the others move behind a buffer beside it; a
  driver with no stronger cell and over 150 ps of slew gives all its loads
  to one buffer. At most 20 splits.
- Slew sizing under the limit: drivers of nets with a load over 300 ps at
  SS are sized up (the limit is 320 ps). The pins are now found from the
  timer's objects: the earlier code looked them up by the timer's names,
  which the database spells with escaped brackets, so a pin of a register
  such as ``read_first_bank[2]`` was never found.
- Macro inputs (``repair_macro_hold``, partition only, ``REPAIR_MACRO_HOLD`` =
  10 ps): after the hold repair, an input of a window macro with under
  10 ps of hold at FF gets one ``BUFx2`` ahead of it while its setup stays
  35 ps or more.
- The top's timing pass keeps a setup margin of 15 ps, as the partition's
  does (it was 5 ps).

Partition, first run (commit f1d7f6c): hold lost to a moved reference
---------------------------------------------------------------------

``make tl_link-final tl_link-gds tl_link-abstract THREADS=12``. The first
pass sized four leaves (``clkbuf_leaf_10``, ``_19``, ``_34``, ``_82``) and
moved seven port registers off ``clkbuf_leaf_34``; the timing pass then
sized ``clkbuf_leaf_34`` from ``BUFx12`` to ``BUFx24`` for the low window
macro's clock pin (68.0 ps at SS), after it had read the port budgets.
Its hold repair ended at +4.0 ps on its own estimate; the final database
read:

.. code-block:: text

   worst slack max 15.7
   worst slack min -11.9
   tns min -115.8
   u_tx_fifo.in_data[96]/D (SDFHx1_ASAP7_75t_L)  216.0  204.1  -11.9 (VIOLATED)

The input delay counts from a register near the mean clock arrival, chosen
when the constraints are read; sizing a leaf afterwards moved the arrivals
that the repair had worked against. Clock drivers are now sized in the
first pass only, whose output is routed and extracted before the repair
pass reads the constraints (commit a107f4e).

Partition, second run (commit a107f4e)
--------------------------------------

First pass: ``scan_en`` and ``scan_mode`` buffered; seven clock drivers
sized (``clkbuf_leaf_10`` to ``BUFx16f``, ``clkbuf_leaf_34`` to ``BUFx12``,
``clkbuf_leaf_19`` and ``_82`` to ``BUFx10``; worst pin 75.5 ps at SS
before); seven port registers moved off ``clkbuf_leaf_34`` (41 to 50 ps
from the mean); one slew driver sized; route of the changed nets 0
violations. Timing pass: one clock buffer ahead of the tag macro (inputs
from +2.8 to +39.4 ps of setup), 276 hold buffers (from -22.9 ps, TNS
-394.1 ps, to +4.0 ps on the pass's estimate), 76 buffers ahead of macro
inputs (62 of the low window macro, 14 of the tag macro), 688 nets routed
again: 0 violations (11 min 25 s, 12 threads). Final report of the flow:
setup +14.0 ps, hold +0.4 ps.

Sign-off (``signoff run signoff/tl_link.toml --record -j 3``), SIGNOFF
OPEN with power and drop open on the locked power entry, all else passing:

.. code-block:: text

   slack setup/func/SS  pass 0.034236 ns, u_tx_fifo.read_pointer[1]/QN to u_window.u_tag.u_macro/wd_in[25]
   slack output_setup/func/SS pass 0.014351 ns, u_link_init.link_up/QN to top_link_up
   slack hold/func/FF   pass 0.000414 ns, u_tx_fifo.entries[3].value[137]/QN to u_window.u_tag.u_macro/wd_in[9]
   clocks slew/func/TT  pass 53.97 ps (at most 60), u_tx_fifo.in_data[35]/CLK; 0 of 4247 pins over
   clocks port_skew/func/SS/clk pass 0.030356 ns (at most 0.04545); 0 of 792 port registers over
   electrical slew/func/SS pass 0 pins over; worst _20822_/A 0.2876 ns (at most 0.32)

Before (commit c8c4f19): hold -0.4 ps at three tag-macro inputs, clock
slew 61.4 ps at TT. The tag macro's hold still has only 0.4 ps; flat
timing reads hold inside a partition a few ps worse than alone (see the
flat timing section). ``make check-slvt-tl_link check-scan-tl_link
CHECK_STAGE=final``: 6.3% SLVT, all ten chains shift.

``flow/repair_route.tcl`` changed after this run (commit 1f594f2, below), so
the partition's repair passes are due to run again under make; they were not
run again before the top, whose stages were run with the partition's views
and GDS taken as they stood (a make file that gave those four files no
prerequisites).

Top, first pass lost (commit 4cc6f19)
-------------------------------------

The first pass made its edits (nine stranded moves, eight partition clock
buffers, eleven clock drivers sized, the fanout splits, 200 slew drivers
sized) and its route of every signal net ended with no violation after 40
minutes; the session then stopped before writing the database:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 violations left
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The route session now writes the database before its report, and times the
report on the placement estimate when it holds no global routes, saying so
in the report (commit 1f594f2).

Top, both passes (commit 1f594f2)
---------------------------------

``make -f WRAPPER tl_port-final tl_port-gds THREADS=12``, where the
wrapper includes the project's ``Makefile`` and gives the partition's three
views and GDS no prerequisites, so that the partition's repair passes, due
again after the change to ``flow/repair_route.tcl``, were not rerun first.

First pass: nine stranded moves (as at commit 7567dde), ``scan_en`` and
``scan_mode`` buffered, eight partition clock buffers, eleven clock
drivers sized (``clkbuf_leaf_410`` and ``_409`` to ``BUFx16f``; the worst
pin read 84.6 ps at SS before), 18 fanout splits (among them the credit
table's ``total_dest[0]``, ``[3]``, ``[13]``, ``[15]``, ``[16]``, ``[23]``
and ``win_dest[2]``), one port register moved, slew sizing; route of every
signal net 0 violations (about 40 min). Extracted, as the timing pass read
it: setup -38.6 ps (TNS -1,888.3 ps at 164 endpoints), hold -8.1 ps (at
7567dde: -48.2 and -7.2 ps). Timing pass: 71 cells sized and 40 pin swaps
(to +4.4 ps on its estimate, 3 endpoints under the 15 ps margin), 761 hold
buffers (to +5.0 ps); route of every signal net 0 violations (44 min 5 s,
12 threads). The flow's final report, on the extracted final database:

.. code-block:: text

   Design area 51510 um^2 72% utilization.
   worst slack max -5.1
   tns max -12.3
   worst slack min 2.1
   u_spray.lane[3]/D (SDFHx1_ASAP7_75t_L) 1413.0 1418.0   -5.1 (VIOLATED)
   u_spray.lane[5]/D (SDFHx1_ASAP7_75t_L) 1413.1 1417.6   -4.5 (VIOLATED)
   u_spray.lane[7]/D (SDFHx1_ASAP7_75t_L) 1420.2 1423.0   -2.8 (VIOLATED)

The credit table's ``read_base`` paths, which missed by 10.6 ps at commit
7567dde, no longer appear among the worst; the three misses are the
sprayer's lane registers. GDS and layout picture written. Sign-off, flat
timing and ``make check-partition-clocks`` were not run on this layout in
this session, so its slew, clock slew and partition clock pin figures are
not measured; the flow's report is not sign-off.
