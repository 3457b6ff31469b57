================================================
Partition repair stage with clock and port edits
================================================

The partition of commit d846ca2 (run record *Partition tree with buffers at
their loads, and rerun*) missed setup at SS by 53.2 ps at the tag macro's
write data, port-register skew by 11.6 ps at ``u_tx_fifo.in_data[55]``, the
slew limit on 8 pins, and had no port buffer on three scan inputs. Its
route stage was kept; only the repair stage was run again on it, in a build
folder of its own (``make tl_link-repair``, then ``tl_link-final`` and the
three views, 4 threads).

What the repair stage now does before its repair
================================================

The edits are in ``flow/repair_clock.tcl``, set in ``flow/pnr.mk``:

* a ``BUFx4`` at each port whose net meets anything but a buffer
  (``REPAIR_PORT_BUFFERS``);
* port-register skew: a register of a port path whose clock arrives more
  than 40 ps from the mean at any corner joins the nearest leaf of the same
  gate whose registers arrive within 20 ps of it (``REPAIR_PORT_SKEW``);
* useful skew at a macro on the register tree: while its inputs miss setup
  by more than the margin and its outputs keep twice that, a ``BUFx4`` goes
  ahead of its clock pin, at most four (``REPAIR_MACRO_SKEW``);
* setup is repaired by sizing and pin swaps only, without clones or new
  buffers: the session times a new net with no wire (``EST-0027``), which is
  how the earlier repair stage drove a clone onto a wire of 179 ps;
* a slew miss that ``repair_design`` leaves, because it does not see the
  routed wire, has its driver sized up to the next cell of its family
  (``repair_size_slew_drivers``).

Both levels' repair stages take these; the top's has not run with them yet.

First run (setup margin 5 ps)
=============================

.. code-block:: text

   eco: port scan_in[5] buffered by eco_port_1         (also scan_en, scan_in[6],
   eco: port scan_in[7] buffered by eco_port_3          scan_in[8], scan_mode)
   eco: u_tx_fifo.in_data\[55\] at 56.3 ps from the mean moved from
        clknet_leaf_34_clk_regs to clknet_leaf_33_clk_regs, 23.3 um away
   eco: u_tx_fifo.read_pointer\[1\] at 58.1 ps from the mean moved from
        clknet_leaf_34_clk_regs to clknet_leaf_33_clk_regs, 25.4 um away
   eco: 7 port registers moved to another leaf
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 195 hold buffers.

All seven registers that moved hung on one leaf, ``clknet_leaf_34``, 48 to
58 ps after the mean; the transmit FIFO's read pointer was among them, so
the tag macro's inputs met setup with no clock buffer. The route of the 413
changed nets ran 2183, 598, 480, 176, 131, 118, 79, 35, 31, 30, 30, 6 and 0
violations (1 h 17 min). The final database, extracted, read setup -5.5 ps
at the same write data, hold +2.2 ps, and 5 pins over the slew limit, all on
one net: ``_20868_`` (``INVx1``) drives five loads up to 97 um away at 330 ps,
which ``repair_design`` had not seen. The moved registers' new leaf wires
were timed without their wire in the repair session; extracted, the read
pointer's clock came 5 to 10 ps later than estimated.

Second run
==========

Two changes: the slew-driver sizing above, and a setup margin of 15 ps for
the partition's repair stage.

The stage moved the same seven registers and buffered the same six ports.
With the wider margin, the tag macro's write data read 10.3 ps of setup at
the stage's own estimate, so one ``BUFx4`` went ahead of its clock pin
(``eco_macro_clock_0``), which raised it to 44.0 ps; the inverter
``_20868_`` went from ``INVx1`` to ``INVx2``; 222 hold buffers went in and
468 nets were routed again, in about two hours at 4 threads: 2491, 579,
484, 209, 124, 114, 103, 86, 86, 54 and on down to 0, the last markers at
x 160 to 165 um, y 20 to 30 um. The flow's final report, extracted: setup
+3.4 ps, hold +0.8 ps, no pin over the slew limit.

Its abstract's obstructions reach 0.139 to 60.317 um in y, where the one of
commit d846ca2 reached 0.085 to 60.269 um: the route of the changed nets
moved the top edge of the covered area by 0.05 um. A top laid out on the
earlier abstract would then hold an obstruction that does not cover the
partition's wires, which sign-off's ``macros`` check fails. The top's final
stage therefore runs ``flow/abstract_check.tcl`` first, which compares the
abstract in the top's database with the partition's current one (size,
pins, obstructions) and stops unless they agree; it was seen to fail on
this abstract, on one with a pin moved, and on one whose obstructions lie
inside the earlier ones, and to pass on the abstract of commit d846ca2.

Both runs' databases and logs stayed on the build machine, which was
replaced before they were kept; the partition was then rebuilt from the
committed flow (next section).

Rebuild from the committed flow
===============================

The partition was built again from synthesis at commit 1015e39 (8 threads).
Since commit 583806e the tree stage's restitch starts each chain from the
net at its first register's scan input, so the chains came out otherwise
than at commit d846ca2, and the global route read:

.. code-block:: text

   worst slack max -50.4
   scan_out[7] (output)                  552.7  603.1  -50.4 (VIOLATED)
   1   31.4   41.4   26.8  103.4 v scan_out_driver_7/Y (INVx5_ASAP7_75t_L)
                    301.2   98.8  202.1 v output2023/A (BUFx12f_ASAP7_75t_L)

Chain 7 ends at x = 152 um and its ``scan_out`` pin lies on the west edge:
the wire from the chain's end inverter to the port buffer alone took
98.8 ps, and timing repair, which places buffers only at a net's Steiner
points, held at -50.380 ps from its 26th iteration on. The route was
stopped. ``repair_design -max_wire_length 80`` added 494 buffers on 426
nets and read setup -53.5 ps and hold -23.8 ps, with one clock branch of
the transmit FIFO 95 ps long from one buffer to the next at FF; it was
dropped. ``flow/long_nets.tcl`` (commit 921deec) instead splits only nets of
two pins whose ends lie more than 100 um apart, before the global route:

.. code-block:: text

   split_long_nets: net2023, 151.0 um from scan_out_driver_7 to output2023, 1 buffers
   split_long_nets: 16 nets over 100 um, 16 buffers
   worst slack max -27.2      (u_window.u_tag.u_macro/wd_in[25])
   worst slack min -0.9

with no overflow. The detailed route ended with no violation after 12
iterations (8530, 1796, 1494, 350, 163, 71, 21, 24, 18, 1, 1, 0; 41 min at 8
threads). Routed and extracted, before the repair stage: setup -49.0 ps at the
tag macro's write data, hold -8.5 ps.

One pass
--------

The repair stage of commit 921deec moved the same seven registers, buffered
``scan_en`` and ``scan_mode``, put in 12 slew buffers, found no setup miss at
its 15 ps margin and so placed no macro clock buffer, and put in 242 hold
buffers; 510 nets were routed again (a first attempt stopped on DRT-1231 at
``u_tx_fifo.entries[2].value[145]/SI``, the second ended with no violation
after 8 iterations). The flow's final report, extracted:

.. code-block:: text

   worst slack max -20.6      (u_window.u_tag.u_macro/wd_in[28])
   worst slack min -7.8       (u_window.u_data.u_low/wd_in[35], FF)

The tag macro's worst path now held five hold buffers and a slew buffer
whose output wire took 103.4 ps:

.. code-block:: text

     55   60.6   26.6   48.3  497.4 v load_slew3799/Y (BUFx24_ASAP7_75t_L)
      7    8.0   23.2  103.4  600.8 v place1102/Y (BUFx24_ASAP7_75t_L)
      1    0.7    9.6   21.7  698.6 ^ hold3850/Y (BUFx2_ASAP7_75t_L)
      1    0.6    9.6   26.3  773.1 v hold3851/Y (BUFx2_ASAP7_75t_L)
      1    0.6    8.9   22.6  842.5 v hold3852/Y (BUFx2_ASAP7_75t_L)

The session had timed the slew buffer's new net and the moved registers'
new leaf pins with no wire, so hold repair, which kept no setup margin,
spent slack that was not there.

Two passes
----------

The repair stage now runs in two passes, each routed and extracted before the
next reads it (``REPAIR_PASS`` in ``flow/repair.tcl``): ``clock`` moves cells,
buffers ports, moves port registers to other leaves and repairs slew with
buffers; ``timing`` then, on those routed wires, places macro clock buffers,
sizes for slew and setup, and repairs hold keeping the setup margin.

Two passes on the rebuilt partition (commit c8c4f19, 8 threads). The clock
pass moved the same seven registers, buffered ``scan_en`` and ``scan_mode``
and put in 12 slew buffers; 31 nets were routed again (its first attempt
stopped on DRT-1231 at the same ``SI`` pin, the second ended with no
violation after 8 iterations). Extracted, before the timing pass:

.. code-block:: text

   worst slack max 8.9
   worst slack min -6.9

The timing pass, on those wires:

.. code-block:: text

   eco: u_window.u_tag.u_macro inputs 8.9 ps, outputs 474.8 ps: clock buffer eco_macro_clock_0
   eco: u_window.u_tag.u_macro inputs 42.6 ps, outputs 437.1 ps after 1 clock buffers
   [INFO RSZ-0032] Inserted 188 hold buffers.
   eco: 369 nets to route again

Its route, which started with that ``SI`` pin's cell rerouted, ended with no
violation after 8 iterations (1514, 333, 254, 75, 30, 27, 27, 0; 20 min). The
flow's final report, extracted:

.. code-block:: text

   worst slack max 15.1       (scan_out[7])
   worst slack min -0.4       (u_window.u_tag.u_macro/wd_in[11], FF)

The hold miss is at the tag macro's inputs, whose clock the timing pass
delayed with its buffer (``eco_macro_clock_0``, a ``BUFx4``). The pass's own
hold repair ended with those inputs at its 4 ps margin (``final | 4.011``),
and the route of its edits took about 4.4 ps from them. The buffer's new net
is 1.6 um long and its load (25.2 fF) is nearly all the macro's clock pin,
so the loss does not lie in that wire, and where it lies was not traced.

A trial of the timing pass with a hold margin of 8 ps, from the same
routed clock pass (3 threads, a scratch build folder), put in 393 hold
buffers at 310 endpoints, against 188 at 4 ps, and 767 nets to route again.
Its route did not converge (5978, 1479, 1185, 856 and on down to 448
violations after 15 iterations) and was stopped, so a wider margin for
every endpoint is not the fix.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Partition, flow report at SS and FF
     - Routed, before the repair stage
     - One pass
     - Two passes
   * - Worst setup slack
     - -49.0 ps
     - -20.6 ps
     - +15.1 ps
   * - Worst hold slack
     - -8.5 ps
     - -7.8 ps
     - -0.4 ps
   * - Nets routed again, hold buffers
     - n/a
     - 510, 242
     - 31 then 369, 188

Sign-off
--------

``signoff run signoff/tl_link.toml --record`` on this database (8 to 12
jobs, about 8 minutes a run):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   OPEN  slack        40 of 42 items passed
     fail hold/func/FF: -0.000435 ns (at least 0), u_tx_fifo.entries[3].value[139]/QN
       to u_window.u_tag.u_macro/wd_in[11]; 3 of 8686 endpoints miss, by 0.000958 ns in all
   OPEN  clocks       14 of 16 items passed
     fail slew/func/TT: 61.363 ps (at most 60), u_tx_fifo.in_data[35]/CLK; 1 of 4247 pins over
   OPEN  power        0 of 1 items passed
     error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
   PASS  drc, lvs, equiv, routing, placement, grid, structure, crossings, bench, coverage, mutants

Setup at SS reads +16.3 ps (``setup_slack_ns`` 0.016312, against -0.053213 at
commit d846ca2), hold -0.4 ps at FF (+3.0 ps before), wire 192,886 um.
Port-register skew, which failed at 57.1 ps before, passes. The power and
drop checks still stop on the locked entry of ``fakeram_256x128``.

The first of these runs failed ``gatesim`` in 12 of 24 runs, each test's
run under the first random initialization (seed 1), at 38 ns:

.. code-block:: text

   BENCH FAIL: ring: ring_out_valid is high during ring reset

The bench's ring master set the ring reset to 0 at time 0. Where random
initialization had already put that variable at 0 there was no falling
edge, so the reset synchronizers' asynchronously cleared stages kept their
random values until the first ring_clk edge, and the reset reached
``ring_out_valid`` one edge after the bench's check from the fourth reset
edge. The earlier netlist drew other random values, and its runs had
passed. The ring master now raises the reset at time 0 and lowers it 1 ps
later (commit 7f88c6d); the next run read ``gatesim`` 24 of 24.

The last full run, at commit 7f88c6d (8 jobs, 10 minutes), with the pending
rows brought up to date:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF OPEN tl_link (not signed off): 23 passed; open: power, ir, slack, clocks;
     not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top has not been built on this partition. Its abstract's obstructions
differ from those of commit d846ca2, so the top is to be built again from its
floorplan; the hold misses at three tag-macro inputs and the clock pin at 61.4 ps
remain for a repair pass on this database.

Own checks on the final database: ``make check-slvt`` 1,352 SLVT of 21,436
cells (6.3%); ``make check-scan CHECK_STAGE=final`` shifts all 10 chains.
