=====================================================
Unrouted split nets, and the top's repair stage again
=====================================================

The top's sign-off at commit f74900e (run record *Sign-off from a clean
checkout*) found four signal nets open: ``eco_split_1_net``, ``_4_net``,
``_10_net`` and ``_17_net``, made by the repair stage's fanout splits in its
first pass. Routing, LVS and parasitics failed on them, and flat timing
stopped on them. This record holds the diagnosis, the fix (commit c7e793b),
the floorplan check's scan trace, and the ``make signoff`` run that rebuilt
the top from its repair stage.

Diagnosis
---------

Read in the top's ``clock_edit.odb`` (the first pass's edited database,
written after its incremental global route), 4 of the 59,627 signal nets of
two or more pins had no global-route guides, exactly these four; the other
15 split nets had 11 to 69. The detailed router routes a net from its
guides, so it never took them up and counted no violation for them.

An instrumented copy of the first pass (``flow/repair.tcl`` with prints, on a
scratch folder with the routed database, 4 threads) printed each split
buffer's place and its net's guides. Every split buffer was moved by
legalization inside the incremental session, so each net was marked dirty,
yet after ``global_route -end_incremental`` splits 1, 4, 10 and 17 still had
no guides while splits 0 and 2 had 19 and 29:

.. code-block:: text

   DBG after_dpl split 1 loc 71010 161460 PLACED BUFx4_ASAP7_75t_L guides 0 in _14349_
   DBG after_end split 0 loc 71064 149310 PLACED BUFx4_ASAP7_75t_L guides 19 in _02835_
   DBG after_end split 1 loc 71010 161460 PLACED BUFx4_ASAP7_75t_L guides 0 in _14349_
   DBG after_end split 2 loc 25272 210330 PLACED BUFx4_ASAP7_75t_L guides 29 in _00026_

The incremental router routes a dirty net again only when one of its pins
has moved to another gcell since the session began (OpenROAD's global
router, ``updateDirtyNets``, read in its source). The split nets were made
before the session began, so its record of them was their pins at that
time; where legalization moved the buffer by a row or a few sites and its
pins stayed in their gcells, the net kept the empty route that it had. The
span of the four nets is 1.6 to 15.7 um, so they are not local nets.

Fix (commit c7e793b)
--------------------

- After the incremental route, each signal net of two or more pins that has
  no guides is made again inside a second incremental session (same name,
  signal type and pins), which routes it from scratch; the stage stops if a
  net is still without guides (``flow/net_routes.tcl``, ``flow/repair.tcl``).
- The repair route stops if a signal net of two or more pins has no wire
  (``flow/repair_route.tcl``).
- Both checks were run on the databases of the earlier run before the fix:
  4 nets without guides in the top's ``clock_edit.odb`` and
  ``repair_edit.odb`` and 4 without a wire in its ``clock.odb`` and
  ``repair.odb`` (the four split nets each time); 0 on each of the
  partition's four. With the fix, the scratch run of the first pass printed
  ``eco: 4 nets without guides, made again`` and then 62, 39, 11 and 51
  guides for splits 1, 4, 10 and 17.

The floorplan check's scan trace
--------------------------------

``flow/check_floorplan.py`` failed the top's chain 9 (``chain 9 of 104
flops does not end at scan_out[9]``) while ``check-scan``'s shift
simulation passed it. The trace followed at most 8 stages of buffers and
inverters between flops; after ``u_rx_datapath.u_reorder.u_bitmap.head[8]``
the shift mode's hold repair had put 13 delay buffers before the next
flop's scan input, so the trace ended there. It now follows up to 64, and
chain 9 reads 518 flops and passes. The check's failing test
(``make check-floorplan-fails``) now also leaves one scan input open on the
partition and requires each of its three failures by name; run by hand on
the current placed partition, it printed among others:

.. code-block:: text

   FAIL u_window.u_tag.u_macro is R270, planned ('R0', 'MY')
   FAIL pin lnk_tx_valid is not on the east edge
   FAIL chain 9 of 78 flops does not end at scan_out[9]

``make signoff`` at commit c7e793b
----------------------------------

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on the build folder of
the earlier run (not an empty one). The repair stage's files changed, so both
levels' repair stages ran again; everything before them was kept.

.. code-block:: text

   link-layout      pass   2082 s
   port-layout      pass   6697 s
   link-signoff     pass    381 s
   port-signoff     FAIL   1517 s
   flat-timing      pass    125 s
   check-ir         FAIL      1 s
   check-reset-x    pass     56 s
   check-slvt       pass      4 s
   check-scan       pass    158 s
   check-floorplan  pass     29 s
   8 passed, 2 failed

Partition: both repair passes ran again (35 minutes) and found no net without
guides or wire; its repair database came out byte for byte as before, so the
stages after it, its views and its sign-off figures are unchanged
(SIGNOFF OPEN on power and drop only; setup +14.4 ps, hold +0.4 ps).

Top, both repair passes on the same routed database and partition views as
at commit f74900e:

- First pass: two stranded cells moved, eight partition clock buffers,
  twelve clock drivers sized, 19 fanout splits (the same as at commit
  5da29d3), 12 port registers moved to another leaf, 197 slew drivers
  sized; 458 nets changed, then
  ``eco: 4 nets without guides, made again: eco_split_1_net,
  eco_split_4_net, eco_split_10_net, eco_split_17_net``; route of every
  signal net 0 violations after 7 iterations (34,731, 8,982, 8,002, 428,
  20, 8, 0; 46 min 25 s, 27.8 GB peak). Extracted: setup -87.9 ps
  (TNS -4,891 ps), hold -10.9 ps (was -90.8 ps and -11.6 ps).
- Timing pass: 50 cells sized, 69 pin swaps, 498 hold buffers, 60 slew
  drivers sized; route 0 after 8 iterations (35,532, 9,166, 7,985, 355,
  6, 1, 1, 0; 46 min 17 s). Extracted: setup -66.4 ps (TNS -3,051.5 ps),
  hold +1.5 ps.
- Closing stage: 474 slvt swaps of 181 endpoints under 10 ps and the
  drivers of 76 pins over 300 ps, none taken back; the flow's final report
  reads setup +10.2 ps and hold +1.5 ps. SLVT 7.2% (``check-slvt``: 4,105
  of 57,040 cells).

Top sign-off (``signoff run signoff/tl_port.toml -j 12 --record``): SIGNOFF
FAIL. Routing, LVS and parasitics pass and failed only because their
pending rows had nothing left under them; DRC, slack, clocks, drop and
power pass; the slew limit fails:

.. code-block:: text

   routing     opens                 pass  0 of 60134 signal nets open
   lvs         opens                 pass  0 of 60136 nets open
   parasitics  SS                    pass  0 of 60133 loaded nets have no or partial parasitics (unrouted or open?)
   slack       setup/func/SS         pass  0.010198 ns, u_tx_ingress.g_entry[0].select[15]/QN to u_spray.lane[3]/D
   slack       hold/func/SS          pass  0.005412 ns, scan_in[15] to u_credit_table.held[686]/SI
   slack       hold/func/TT          pass  0.008454 ns
   slack       hold/func/FF          pass  0.001452 ns, u_rx_datapath.g_link[2].u_buffer.g_slot[2].flit[53]/QN to u_rx_datapath.u_reorder.g_bank[1].g_half[0].u_sram.u_macro/wdata_in[53]
   clocks      slew/func/TT          pass  48.662 ps (at most 60), u_ring_pipe.out_sof/CLK; 0 of 8913 pins over
   clocks      port_skew/func/SS/clk pass  0.04418 ns (at most 0.04545); 0 of 1710 port registers over
   electrical  slew/func/SS          fail  15 pins over; worst _73697_/A2 0.3228 ns (at most 0.32)
   electrical  slew/func/TT          fail  28 pins over; worst _73697_/A2 0.3351 ns (at most 0.32)
   electrical  slew/func/FF          fail  46 pins over; worst _73697_/A2 0.3587 ns (at most 0.32)
   ir          drop/VDD              pass  1.2603 % (at most 2.5)
   ir          drop/VSS              pass  1.7637 % (at most 2.5)

The slew misses (the same in the shift mode) are all loads of one net,
``net17280``: 100 pins, mostly ``OA21x2`` inputs over a box of 13.5 x
19.4 um, driven by ``wire17280``, a ``BUFx24`` that the first pass's
electrical repair (``repair_design``) added. That repair times a new net
without its wire, so it saw no miss; once routed the net read 439 ps at SS
on the timing pass's input, the timing pass found no stronger cell
(``eco: slew driver wire17280 (BUFx24_ASAP7_75t_L) has no stronger
cell``), and the closing stage's slvt swap brought it to 322.8 ps at SS. The
earlier run at commit f74900e had no pin over (worst 303.6 ps); the four
nets routed now changed what the first pass's repair met. The loads must
be split behind more buffers; the repair stage does not do that yet
(pending row ``tl_port:electrical``).

Flat timing across both levels (``make flat-timing``, each level's sign-off
netlist and parasitics, one sta session a corner), now that every net is
annotated:

.. code-block:: text

   pass flat setup SS: worst slack 10.2 ps, total negative slack 0.0 ps
   pass flat hold SS: worst slack 5.3 ps, total negative slack 0.0 ps
   pass flat hold FF: worst slack 1.0 ps, total negative slack 0.0 ps

The FF hold path is inside partition ``u_link1``, from
``u_tx_fifo.entries[3].value[137]`` to the tag macro's write data, the
path that reads +0.4 ps in the partition's own sign-off. ``make check-partition-clocks`` on this run's netlist and TT parasitics
passes: the eight partition clock pins read 12.8 to 23.5 ps (at most 60).
``check-ir`` still fails, since the partition's sign-off has no drop item (locked power
entry). After the run, the pending rows of the top's routing, LVS and
parasitics and of flat timing were removed and a row for the slew limit
added. Those four checks run again on the same layout with the new rows
(``signoff run signoff/tl_port.toml -j 11 --only
routing,lvs,parasitics,electrical``, its own folder, 10 min):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 294 s
   PASS  parasitics   3 of 3 items passed, 297 s
   PASS  lvs          7 of 7 items passed, 323 s
   PASS  routing      5 of 5 items passed, 609 s

A full run with the new rows has not been made; by the items of the full
run above, it would read SIGNOFF OPEN, open on the slew limit and on the
partition's level.
