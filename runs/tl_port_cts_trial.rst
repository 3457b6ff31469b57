============================
Clock tree trial of the top
============================

The top's placement with no global route overflow (run record *Global route
overflow of the top*, current netlists, routability-driven) was taken
through the flow's clock tree stage (``flow/cts.tcl``, 4 threads) in the top's
build folder. The partition under it was a stand-in: its placement got a
clock tree without repair, and its timing views were written from that
database, so every figure here is an estimate and none is committed.

First attempt
=============

On the partition's placed views the stage stopped in the step that hangs
the register files' clock pins on the register tree:

.. code-block:: text

   [INFO CTS-0036]  inserted 604 delay buffers
   Error: cts.tcl, 83 no register leaf of clk for u_rx_datapath.u_reorder.g_bank\[0\].g_half\[0\].u_sram.u_macro

The step walks down the tree through buffers named ``clkbuf*`` only. The
tree builder balances the register tree against the partitions' insertion
delay with buffers named ``delaybuf*``, so the walk never reached a register.
The placed view's clock pin was also unusable for a tree: taken before the
partition has a tree of its own, it loads the top with 1.2 pF. A tree built
with the register files left on the macro tree missed setup by 2.65 ns and
was stopped.

Second attempt
==============

The partition's views were written again from its database after a clock
tree (clock pin 13.8 fF, insertion 298 ps at SS), and the walk in a copy of
``cts.tcl`` in the build folder also followed ``delaybuf*`` buffers. All
eight register files were then hung on register leaves 3 to 13 um away, and
the tree builder added 82 delay buffers.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Top, after the clock tree
     - Before repair
     - After repair
   * - Worst setup slack at SS
     - -124.6 ps
     - -9.3 ps (5 endpoints)
   * - Total negative setup slack
     - -602 ps
     - -26.8 ps
   * - Worst hold slack at FF
     - -105.5 ps
     - -24.8 ps, 7,632 endpoints found
   * - Hold buffers
     - 0
     - 11,461, then RSZ-0060

.. code-block:: text

   final |  0 |  22 |  18 | 0 | 22 | +0.0% |  -9.269 | -2835.2 | -26.8 | 5 | u_rx_datapath.g_link\[0\].u_buffer.out_request\[3\]/D
   final |  0 | 11461 | 0 | +1.7% | -24.760 | -1682.901 | u_spray.top_tx_tag[67]/SI
   [ERROR RSZ-0060] Max buffer count reached.

The worst setup path is the one that flat timing also found at placement,
from a partition's ``top_rx_seq`` register into the request logic of link
0's receive buffer. The worst hold misses are on scan inputs. The worst before
repair joins ``u_rx_datapath.u_egress.g_lane[3].skid_lane[97]``, clocked at
230.6 ps at FF, to ``u_spray.top_tx_data[389]``, clocked at 314.8 ps, with no
cell between them, so the skew between the gated branches of the tree and
scan neighbours far apart both count.

Not run
=======

The stage did not write a database, so the global route stage and the
top's flat timing after the tree were not run. Open for the tree: the
register-leaf walk in ``cts.tcl`` must follow delay buffers, the top needs
the partition's views from its routed database, and the hold misses on scan
inputs need either a stitch order that keeps scan neighbours on one branch or
skew between the gated branches well under the 84 ps seen here.
