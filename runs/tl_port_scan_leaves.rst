==================================
Top scan chains from whole leaves
==================================

After the top's first reordered tree (run record *Top clock tree with chains
in leaf order*) each chain still crossed 96 to 159 clock nets, because a
chain took its registers from a band of the die and a band holds a few
registers of every leaf that it crosses. About 2,300 scan links joined two
leaves, and most of the 5,034 hold buffers of that tree sat on them.

``flow/scan_reorder.tcl`` now stitches the ``clk`` chains from whole leaves.
It walks every own chain to collect its registers, files each register
under the leaf net that clocks it, and lists the leaves in the order of a
walk down the ``clk`` tree from the port, taking the children of every
buffer and clock gate nearest first. Neighbouring leaves in that list share
the most buffers of the tree, so a link between them sees little skew.
Inside a leaf the registers follow a nearest-neighbour path from where the
previous leaf ended. The list is then cut into the 17 ``clk`` chains in the
order of their pins along the north edge, each at the length that the
placement stitched, so the stitch log still gives every chain's length and
polarity. A synchronizer's first stage travels with its second, and a pair
that would straddle a cut gives its place to the next single register. Each
chain ends at whichever of its two ends lies nearer the north edge. The
``ring_clk`` chain is not touched.

The top of commit d11b790 (46,325 cells) was placed, and the tree was built
with the stage scripts (``make tl_port-cts``, 3 to 6 threads) in the top's
build folder three times: on the first partition outline (168.048 x 56.160
um) and on the taller one (168.048 x 60.480 um, run record *Global route of
the top after the tree*), with views written from the partition's
tree-stage and global-route databases with estimated parasitics, and then
on the views of the routed partition with its extracted parasitics (run
record *Detailed route of the top*). The register files have a typical view
only, so every figure here is an estimate.

.. code-block:: text

   scan_reorder: chain 16 519 registers on 70 clock nets
   scan_reorder: chain 0 518 registers on 72 clock nets
   scan_reorder: 17 clk chains stitched from 1013 leaves, 224 idle buffers removed
   [INFO RSZ-0046] Found 1940 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2755 hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Top after the tree, setup at SS, hold at FF
     - Leaf order (earlier record)
     - Whole leaves, first outline
     - Whole leaves, taller partition
     - The same, routed partition's views
   * - Clock nets a chain crosses
     - 96 to 159
     - 52 to 74
     - 56 to 72
     - 56 to 69
   * - Scan links between two leaves
     - about 2,300
     - 1,069
     - 1,012
     - 1,004
   * - Hold before repair
     - -102.8 ps (TNS -60,442 ps)
     - -74.0 ps (TNS -48,915 ps)
     - -75.8 ps (TNS -25,871 ps)
     - -68.4 ps (TNS -23,411 ps)
   * - Hold endpoints repaired
     - 2,992
     - 1,639
     - 1,940
     - 1,699
   * - Hold buffers
     - 5,034
     - 2,974
     - 2,755
     - 2,984
   * - Hold after repair
     - -4.5 ps (TNS -333.8 ps)
     - -4.3 ps (TNS -222.7 ps)
     - -2.0 ps (TNS -52.9 ps)
     - -4.4 ps (TNS -360.6 ps)
   * - Setup after repair
     - +14.4 ps
     - -14.6 ps (one clock gate enable)
     - +5.2 ps
     - -3.6 ps (one clock gate enable)
   * - Cell area, utilization
     - 48,482 um2, 77%
     - 48,330 um2, 76%
     - 51,168 um2, 71%
     - 51,191 um2, 71%

The tree builder cuts the ``clk`` registers into about 1,000 leaves of 8 or
9 registers, most of them behind clock gates, so a chain of about 500
registers still crosses 56 to 72 leaves. The hold buffers that are left are
seldom on scan links. Traced to the pins that they delay, 24 of the 2,755
end at an SI pin, against 1,369 of the 5,034 of the earlier tree. Of the
rest, 1,163 stand within 10 um of the west edge, 753 of them on the
``fab_tx_data`` inputs, because the ingress registers behind their clock
gates are clocked 20 to 40 ps after the mean arrival that the input budget
counts from.

The walk leaves some long links where it steps from one branch of the tree
to the next, 121 of them over 20 um on the first outline and the longest
near 200 um, and the chain ends that face the north edge can lie far from
it. Their slew broke the limit at the tree stage (up to 620 ps at an SI pin
and 578 ps at a ``scan_out`` port buffer) until the electrical repair of the
global route stage buffered them.

Not checked
===========

The setup misses after the tree, -14.6 ps on the first outline and -3.6 ps
on the routed partition's views, are both at the enable of an egress skid
lane's clock gate (``u_rx_datapath.u_egress.g_lane[1]`` and ``[0]``). On
the first outline the path came from ``fab_rx_ready`` and the gate was
clocked 180 ps before the mean arrival. It was not followed up here. The
scan shift check was run on the global-routed database with the stand-in
views (run record *Global route of the top after the tree*), not on the
tree stage's and not on the database built on the routed partition's
views.
