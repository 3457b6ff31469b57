# Transaction layer of the scale-up memory port

`tl_port` is the transaction layer of one four-link scale-up memory port, in
ASAP7 at 1.1 GHz. It moves load, store and atomic packets between the
accelerator's fabric (two 512-bit streams on the west edge) and four links,
one per switch plane (east edge), with per-destination credits, one transmit
sequence sprayed round-robin over the links and a 512-flit reorder buffer.
Each link runs in a hardened partition `tl_link`, placed four times, with
CRC-32, a 256-flit retransmission window with SEC-DED and go-back-N replay.
Configuration and status are on a byte-wide register ring. The specification
is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`
and the notes for chip integration in `doc/integration.rst`.

<img src="runs/tl_port_route.png" width="260" alt="tl_port routed through its eco stage at commit 7567dde: top logic and register files west, four partitions east">
<img src="runs/tl_link_route.png" width="420" alt="tl_link routed at commit c8c4f19: window macros at both ends">

The design is not signed off. Its RTL is frozen (doc/specification.rst,
section RTL freeze). The partition's eco stage was run again with closing
edits at commit a107f4e (clock drivers sized for slew, buffers ahead of
window macro inputs for hold); its full sign-off run passes every check but
power and drop, which stop on the locked power entry (see Open): setup
+14.4 ps, hold +0.4 ps, clock slew 54.0 ps at TT (`runs/eco_closing.rst`).
The top of record for sign-off is its eco stage of commit 7567dde, which
passes DRC, LVS, structure, crossings, hold at every corner, the drop and
port-register skew, and misses setup by 10.6 ps at 8 endpoints, the slew
limit on 1 pin and clock slew at TT on 2 pins. Its eco stage was run again
with the closing edits at commit 1f594f2 (a clock buffer at each partition
clock pin, fanout splits, clock drivers sized): both routes have no
violation and the flow's report reads setup -5.1 ps and hold +2.1 ps, but
that layout has not been signed off. Figures name their run record and
commit; this text is of the commit that follows 1f594f2.

## Targets and results

Figures marked as estimates rest on the typical-only macro views or, at the
top, on a partition view written before routing.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Transmit rate, 4 links, 8 or more destinations | at least 3.99 flits a cycle | 4.000 | bench `test=workload`, commit 81ad4d7 |
| Receive rate | at least 3.99 flits a cycle | 4.000 | bench `test=workload`, commit 81ad4d7 |
| Transmit latency, west pin to east pin | at most 8 cycles | 8 | bench `test=workload`, commit 81ad4d7 |
| Receive latency, in-order flit | at most 10 cycles | 8 | bench `test=workload`, commit 81ad4d7 |
| Single destination at the default limit | recorded | 1.949 flits a cycle | bench `test=single_dest`, commit 81ad4d7 |
| Clock, partition | 909 ps at SS 0.63 V 100 C | routed and extracted, final from the two-pass eco stage: setup met at SS, hold -0.4 ps at FF at 3 endpoints (the tag macro's write data); estimates on the macros' typical-only views | sign-off `slack`, `runs/tl_link_eco.rst`, commit c8c4f19 |
| Clock, top | 909 ps at SS | routed, repaired by the two-pass eco stage and extracted, on the partition of commit c8c4f19: setup -10.6 ps (8 endpoints, TNS -33.9 ps), hold met at SS, TT and FF (+0.1, +5.2, +2.2 ps); flat across both levels: setup -10.6 ps, hold +3.1 ps at SS and -6.4 ps at FF, inside the partitions (estimates on the register files' and macros' typical-only views) | sign-off `slack`, `make flat-timing`, `runs/tl_port_eco.rst`, commit 7567dde (top) and 7f88c6d (partition sign-off) |
| Cells, each partition | about 19,000 | 18,347 synthesized | `make synth`, commit 9d656c9 |
| Cells, the top's own | about 16,000 (20,000 by review R11) | 45,410 synthesized (46,325 at the freeze) | `make synth`, commit 94822f8 |
| Cells, whole port | about 92,000 | 118,798 synthesized | doc/specification.rst, section Cell count |
| Partition outline | about 3:1 at 54% | 168.048 x 60.480 um (2.78:1), 51.4% placed | `runs/tl_link_route.rst` |
| Top outline | about 1.1:1, channels at most 12 um | 257.472 x 282.960 um (1.099), channels 10.8 um | `doc/floorplan.rst`, `runs/tl_port_tree_overflow.rst` |
| Global route overflow | none before detailed routing | `tl_link` 0; `tl_port` 0 | `runs/tl_link_route.rst`, `runs/tl_port_route.rst` |
| Detailed route | no violation | `tl_link` 0 after 12 iterations (41 min, 8 threads), and its two eco routes 0 after 8 each; `tl_port` 0 after eight iterations (1 h 13 min, 12 threads), and its two eco routes of every signal net 0 after eight each (40 and 43 min) | `runs/tl_link_eco.rst`, commit c8c4f19; `runs/tl_port_signoff.rst`, commit 122026f; `runs/tl_port_eco.rst`, commit 7567dde |
| SLVT share | at most 25% of cells | `tl_link` 6.3% final, `tl_port` 6.3% final | `make check-slvt`, commits c8c4f19 and 7567dde |
| Control outputs after reset, four-state | none unknown | none of 13 and 20 unknown | `make check-reset-x`, commit 9d656c9 netlists |
| Scan shift through every chain | every chain | `tl_link` 10 chains and `tl_port` 58 chains shift on their final databases | `make check-scan`, commits c8c4f19 and 7567dde |
| Line and branch coverage | 90% each | 99.6% of lines, 99.5% of branches (top) | sign-off `coverage`, commit 9d656c9 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | sign-off `mutants`, commit 9d656c9 |
| Equivalence, crossings, structure, size, placement, grid, routing | sign-off | pass on the partition of commit c8c4f19 and on the top of commit 7567dde | `runs/tl_link_eco.rst`, `runs/tl_port_eco.rst` |
| DRC, LVS | sign-off | pass on the partition of commit c8c4f19 and on the top of commit 7567dde (DRC on 151 of the top's 754 windows) in their full runs | `runs/tl_link_eco.rst`, `runs/tl_port_eco.rst` |
| Static IR drop | 3% a rail summed, 0.5% in the partition and 2.5% in the top | `tl_port` VDD 1.26%, VSS 1.77%; `tl_link` not measured: sign-off stops on the locked power entry of `fakeram_256x128` | `runs/tl_port_eco.rst`, commit 7567dde; `runs/tl_link_signoff.rst` |

## Closed

- The specification, interface, integration notes, constraints and floorplan
  documents, and the design review with items R1 to R23. Items R18 to R23
  are the six cases of a second review of the plan: up levels on every
  credit boundary, a receiver that never holds the link, 16-bit credit
  totals, a peer duty for the credit zero point after a reset, and a reset
  synchronizer that also asserts on a clock edge.
- Model checks of the link protocol and the receive pipeline (`make model`),
  whose two protocol findings are in the specification.
- The RTL of both levels, frozen, and the self-checking testbench of 13
  runs, each of the seven new tests seen to fail on a bad input. Sign-off's
  `lock`, `design`, `bench` and `coverage` pass on both levels and `mutants`
  at the top, in CI.
- Synthesis, constraints of both modes, scan swap and stitch, floorplan
  with upright window macros, power grid and placement of both levels.
- The partition to GDS, rebuilt from synthesis at commit c8c4f19: clock tree
  with its buffers moved to their loads and chains from clock leaves, long
  nets of two pins split at global route, detailed route with no violation
  (168.048 x 60.480 um), an eco stage in two passes (clock edits, then
  repair), each routed with no violation and extracted, fill, GDS and its
  views for the top, one session a corner. Sign-off's setup, slew,
  port-register skew, equivalence, crossings, structure, placement, grid,
  routing, DRC, LVS and bench runs pass on it (`runs/tl_link_eco.rst`).
- The top to GDS on the current partition abstract: scan chains built from
  whole clock leaves, global route with no overflow, a detailed route with
  no violation (commit 122026f), and the eco stage in two passes, each
  routing every signal net again with no violation (commit 7567dde), after
  which it is filled. Its full sign-off run is recorded (the `tl_port` rows
  of `runs/signoff.csv`, `runs/tl_port_eco.rst`): DRC, LVS, structure,
  crossings, hold at SS, TT and FF, the drop (1.77% on VSS) and
  port-register skew (26.6 ps) pass.
- Own checks, each seen to fail on a bad input: four-state reset, SLVT
  share, scan shift, the floorplan and scan targets, flat timing across the
  levels, the sum of the two levels' drops and the slew at the partitions'
  clock pins.

## Open

Each miss with its figure stands in `signoff/pending`.

- The top (eco stage of commit 7567dde) misses setup at SS by 10.6 ps at 8
  of the credit table's `read_base` endpoints (TNS -33.9 ps), from
  `total_dest[0]`, an `SDFHx1` with no stronger size driving 16 loads; the
  repair pass sizes only, read +2.6 ps on its own estimate, and lost 13 ps
  when every net was routed again. One pin is over the slew limit at SS
  (326 ps against 320 ps) and two clock pins over the clock slew limit at TT
  (65.2 ps against 60 ps), which the eco stage does not repair. No closing
  pass for these has been run (`runs/tl_port_eco.rst`).
- The eco stage's stranded rule moved nine cells on the earlier routed top,
  but not the two AND gates east of the partitions that it was written for,
  since each kept the other in its box, and it moved an `OR3x1` away from
  its input net's loads. It now moves a cell to the region of least wire
  over all its nets; on this top it moved both gates and their buffers west
  (`runs/tl_port_eco.rst`).
- Flat timing across both levels, with the port budgets now counted from the
  top's own registers, reads setup -10.6 ps (the top's) and hold -6.4 ps at
  FF, every listed miss inside a partition (the tag macro's write data,
  -0.4 ps in the partition alone, and the ring node's inputs)
  (`runs/tl_port_eco.rst`).
- The top's clock tree hands two partitions their `clk` at 188 and 179 ps of
  slew at TT (one `BUFx8` leaf drives both pins), against the 60 ps
  clock-pin limit, and three more partition clock pins are over it; the
  partitions' own sign-off assumes a `BUFx4` at the pin (29 ps). Sign-off's
  clock slew item counts the registers' clock pins only, so this stands in
  `signoff/pending` as a `tool:` row, and the project's own
  `make check-partition-clocks` measures it in its place and fails. It is
  the likely cause of the flat hold misses inside the partitions.
- The top's eco stage with the closing edits (commit 1f594f2) has not been
  signed off, and flat timing and `make check-partition-clocks` have not
  been run on it. The partition's eco passes are due to run again under
  make, since `flow/eco_route.tcl` changed after them; the top was run on
  the partition's views as they stood (`runs/eco_closing.rst`).
- Sign-off's power and drop checks stop on the locked power entry of
  `fakeram_256x128`, which the split window no longer has, so the
  partition's drop and the two-level sum are not measured.
- The window data is held in two `fakeram_256x64`, 20 macros in place of the
  requirements' 16, because no pin of a turned `fakeram_256x128` can be
  reached (review item R17). The deviation waits for the customer's
  acceptance.
- The port is about 30% over its estimated 92,000 cells. The locked planned
  sizes (38,000 a partition, 32,000 the top) are twice the specification's
  estimates, so sign-off's size check holds the design more loosely than
  the requirements do.
- Two mutants survive: an ECC decoder constant that `ECC_INJECT` cannot
  reach (a bit-position field in `ECC_INJECT` would need a register-map
  decision) and a partition's `top_port_up` stuck at 1, which only
  `test=staggered_release` shows; that run forces a synchronized reset, so
  it runs in CI through `make bench` and not in sign-off's bench.
- The bench checks the outcome of review item R23 only: zero-delay
  simulation resets every register at one edge, so it cannot show the
  hazard that the synchronizer removes.
- A stage's digest holds the paths of its input files, so a build under
  another folder reruns every stage (`runs/tl_port_eco.rst`).
- `make signoff` has not been run end to end. The models of `make model` leave
  out the up levels and credit totals of the second review; their ten checks
  were run again at commit 1015e39 and gave the recorded verdicts
  (doc/specification.rst, section Model checking).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
uses. It runs sign-off's function checks on both levels (`lock`, `design`,
`bench`, `coverage`, and `mutants` at the top), the bench run that forces a
synchronized reset, the reference model's tests, synthesis, floorplan, power
grid and placement of the partition with sign-off's early check and the
floorplan check, and synthesis of the top with its early check, and ends
with a line of passed and failed steps.

| Command | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs every run (`RUN=name` for one) |
| `make model` | the Murphi model checks (needs the Debian package `rumur`; outside CI) |
| `make synth` | synthesis of both levels into `build/<level>/synth.v` |
| `make place` | floorplan, power grid and placement of both levels |
| `make tl_link-gds`, `tl_link-abstract`, `tl_port-gds` | clock tree, global and detailed route, fill and GDS of a level, and the partition's views for the top |
| `make check-floorplan` | the floorplan and scan targets of both placed levels |
| `make check-reset-x`, `check-slvt`, `check-scan` | the project's own four-state reset, SLVT share and scan shift checks (`CHECK_STAGE=final` for the routed databases) |
| `make flat-timing`, `check-ir`, `check-partition-clocks` | flat timing across both levels, the sum of their drops, and the slew of the top's clocks at the partitions' clock pins at TT, from the sign-off runs |
| `make checks-fail`, `flat-timing-fails`, `check-ir-fails`, `check-floorplan-fails`, `check-partition-clocks-fails` | each own check run on its bad input, where it must fail |
| `make signoff` | both levels from a clean checkout to GDS, sign-off at both levels and the own checks (hours; outside CI) |
| `signoff run signoff/tl_port.toml` | the project's sign-off (see below) |

Each stage writes its database under `build/<level>/` and reruns only when
the content of its inputs changes.

Tools: the machine's `signoff` command is the project's sign-off, and only
its SIGNOFF PASS signs the design off. The flow uses Yosys (with `read_slang`),
OpenROAD, Verilator, KLayout, Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`; `make model` uses rumur.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | behavioural models of the three macros and the clock gate cell |
| `tb/` | the self-checking testbench |
| `formal/` | Murphi models of the link protocol and the receive pipeline |
| `model/`, `tests/` | the Python reference model and its tests |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing, fill, GDS and view scripts, and the own checks |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `designs/`, `design.json` | design descriptions of the partition and the top |
| `doc/` | specification and notes |
| `runs/` | run table, run records and layout pictures, and `signoff.csv`, the main sign-off figures that `signoff run signoff/tl_link.toml --record` writes |
