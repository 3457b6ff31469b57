================================================
Partition eco stage with clock and port edits
================================================

The partition of commit d846ca2 (run record *Partition tree with buffers at
their loads, and rerun*) missed setup at SS by 53.2 ps at the tag macro's
write data, port-register skew by 11.6 ps at ``u_tx_fifo.in_data[55]``, the
slew limit on 8 pins, and had no port buffer on three scan inputs. Its
route stage was kept; only the eco stage was run again on it, in a build
folder of its own (``make tl_link-eco``, then ``tl_link-final`` and the
three views, 4 threads).

What the eco stage now does before its repair
=============================================

The edits are in ``flow/eco_clock.tcl``, set in ``flow/pnr.mk``:

* a ``BUFx4`` at each port whose net meets anything but a buffer
  (``ECO_PORT_BUFFERS``);
* port-register skew: a register of a port path whose clock arrives more
  than 40 ps from the mean at any corner joins the nearest leaf of the same
  gate whose registers arrive within 20 ps of it (``ECO_PORT_SKEW``);
* useful skew at a macro on the register tree: while its inputs miss setup
  by more than the margin and its outputs keep twice that, a ``BUFx4`` goes
  ahead of its clock pin, at most four (``ECO_MACRO_SKEW``);
* setup is repaired by sizing and pin swaps only, without clones or new
  buffers: the session times a new net with no wire (``EST-0027``), which is
  how the earlier eco stage drove a clone onto a wire of 179 ps;
* a slew miss that ``repair_design`` leaves, because it does not see the
  routed wire, has its driver sized up to the next cell of its family
  (``eco_size_slew_drivers``).

Both levels' eco stages take these; the top's has not run with them yet.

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
were timed without their wire in the eco session; extracted, the read
pointer's clock came 5 to 10 ps later than estimated.

Second run
==========

Two changes: the slew-driver sizing above, and a setup margin of 15 ps for
the partition's eco stage.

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

RESULTS_REBUILD
