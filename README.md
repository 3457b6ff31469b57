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

<img src="runs/tl_port_route.png" width="260" alt="tl_port routed, repair and closing stages of commit c7e793b: top logic and register files west, four partitions east">
<img src="runs/tl_link_route.png" width="420" alt="tl_link routed, rebuilt by make signoff at commit 5064805 (same layout as commit a107f4e): window macros at both ends">

The design is not signed off. Its RTL is frozen (doc/specification.rst,
section RTL freeze). `make signoff` rebuilt both levels from synthesis on a
build machine with an empty build folder (commits 5064805 and 5da29d3,
`runs/make_signoff.rst`), and rebuilt both levels' repair stages again at
commit c7e793b, which routes the nets that the top's repair stage had left
without a wire (`runs/tl_port_repair_nets.rst`). The partition's sign-off
passes every check but power and drop, which stop on the locked power
entry (see Open): setup +14.4 ps, hold +0.4 ps, clock slew 54.0 ps at TT.
The top's sign-off passes routing, LVS, parasitics, DRC, setup (+10.2 ps),
hold at SS, TT and FF (+5.4, +8.5, +1.5 ps), clock slew (48.7 ps at TT),
port-register skew (44.2 ps), the drop and the function, structure and
crossing checks, and fails the slew limit on the 100 loads of one net
(worst 322.8 ps at SS and 358.7 ps at FF against 320 ps). Flat timing
across both levels passes (setup +10.2 ps, hold +1.0 ps at FF). Figures
name their run record and commit; this text is of the commit that follows
c7e793b.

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
| Clock, partition | 909 ps at SS 0.63 V 100 C | routed, repair stage and extracted: setup +14.4 ps (output), +34.2 ps (register), hold +0.4 ps at FF at the tag macro's write data; estimates on the macros' typical-only views | sign-off `slack`, `runs/make_signoff.rst`, commit 5da29d3 (same figures at a107f4e) |
| Clock, top | 909 ps at SS | routed, repair stage, closing stage (474 slvt swaps) and extracted: setup +10.2 ps, hold +5.4, +8.5 and +1.5 ps at SS, TT and FF; flat across both levels setup +10.2 ps, hold +5.3 ps at SS and +1.0 ps at FF (inside a partition); estimates on the register files' and macros' typical-only views | sign-off `slack` and `make flat-timing`, `runs/tl_port_repair_nets.rst`, commit c7e793b |
| Cells, each partition | about 19,000 | 18,347 synthesized | `make synth`, commit 9d656c9 |
| Cells, the top's own | about 16,000 (20,000 by review R11) | 45,410 synthesized (46,325 at the freeze) | `make synth`, commit 94822f8 |
| Cells, whole port | about 92,000 | 118,798 synthesized | doc/specification.rst, section Cell count |
| Partition outline | about 3:1 at 54% | 168.048 x 60.480 um (2.78:1), 51.4% placed | `runs/tl_link_route.rst` |
| Top outline | about 1.1:1, channels at most 12 um | 257.472 x 282.960 um (1.099), channels 10.8 um | `doc/floorplan.rst`, `runs/tl_port_tree_overflow.rst` |
| Global route overflow | none before detailed routing | `tl_link` 0; `tl_port` 0 | `runs/make_signoff.rst`, commit 5da29d3 |
| Detailed route | no violation | `tl_link` 0 after 12 iterations, and its repair route 0; `tl_port` 0 after 8 iterations (55 min, 12 threads), and its two repair routes of every signal net 0 after 7 and 8 (46 min each); every signal net has a wire, which the repair stage now checks | `runs/make_signoff.rst`, commit 5da29d3; `runs/tl_port_repair_nets.rst`, commit c7e793b |
| SLVT share | at most 25% of cells | `tl_link` 6.3% final, `tl_port` 7.2% final | `make check-slvt`, `runs/tl_port_repair_nets.rst`, commit c7e793b |
| Control outputs after reset, four-state | none unknown | none of 13 and 20 unknown | `make check-reset-x`, commit 9d656c9 netlists |
| Scan shift through every chain | every chain | `tl_link` 10 chains and `tl_port` 58 chains shift on their final databases | `make check-scan`, `runs/tl_port_repair_nets.rst`, commit c7e793b |
| Line and branch coverage | 90% each | 99.6% of lines, 99.5% of branches (top) | sign-off `coverage`, commit 9d656c9 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | sign-off `mutants`, commit 9d656c9 |
| Equivalence, crossings, structure, size, placement, grid, routing | sign-off | pass on both levels | `runs/make_signoff.rst`, commit 5da29d3 (partition); `runs/tl_port_repair_nets.rst`, commit c7e793b (top) |
| DRC, LVS | sign-off | pass on both levels | `runs/make_signoff.rst`, commit 5da29d3; `runs/tl_port_repair_nets.rst`, commit c7e793b |
| Slew limit | 320 ps at every corner | `tl_link` passes; `tl_port` 15 pins over at SS (322.8 ps), 28 at TT, 46 at FF (358.7 ps), all on one net behind a `BUFx24` | sign-off `electrical`, `runs/tl_port_repair_nets.rst`, commit c7e793b |
| Static IR drop | 3% a rail summed, 0.5% in the partition and 2.5% in the top | `tl_port` VDD 1.26%, VSS 1.76%; `tl_link` not measured: sign-off stops on the locked power entry of `fakeram_256x128` | `runs/tl_port_repair_nets.rst`, commit c7e793b |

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
- The partition to GDS, rebuilt from synthesis by `make signoff` (commit
  5064805): clock tree with its buffers moved to their loads and chains from
  clock leaves, long nets of two pins split at global route, detailed route
  with no violation (168.048 x 60.480 um), a repair stage in two passes
  (clock edits, then timing repair), each routed with no violation and
  extracted, fill, GDS and its views for the top, one session a corner. Its
  sign-off passes every check but power and drop (`runs/make_signoff.rst`).
- The top to GDS on the current partition views, rebuilt from synthesis by
  `make signoff`: global route with no overflow, a detailed route with no
  violation, the repair stage in two passes, each routing every signal net
  again with no violation and stopping on a net without guides or wire,
  and the closing stage, after which it is filled. Its sign-off passes
  every check but the slew limit and the partition's level
  (`runs/make_signoff.rst`, `runs/tl_port_repair_nets.rst`).
- Flat timing across both levels, on each level's sign-off netlist and
  parasitics (`runs/tl_port_repair_nets.rst`).
- Own checks, each seen to fail on a bad input: four-state reset, SLVT
  share, scan shift, the floorplan and scan targets, flat timing across the
  levels, the sum of the two levels' drops and the slew at the partitions'
  clock pins.

## Open

Each miss with its figure stands in `signoff/pending`.

- The top fails sign-off's slew limit on one net, `net17280`: 100 loads
  behind `wire17280`, a `BUFx24` that the first repair pass's electrical
  repair added and timed without its wire; routed, it reads 322.8 ps at SS
  and 358.7 ps at FF against 320 ps. The driver has no stronger cell, so the
  timing pass and the closing stage could not mend it; its loads must be
  split behind more buffers, which the repair stage does not do yet
  (`runs/tl_port_repair_nets.rst`). The earlier layout of commit f74900e had
  no pin over; the four nets routed since changed what that repair met.
- Hold has little margin: +1.5 ps at FF in the top's sign-off (the reorder
  buffer's write data) and +1.0 ps in flat timing, inside a partition at
  the tag macro's write data, which reads +0.4 ps in the partition alone.
- `make signoff` has not run in one start from an empty build folder: the
  first run was stopped once and started again at the next commit, and the
  run of commit c7e793b started from that build folder and redid only the
  repair stages and what follows them. Its summary was 8 passed, 2 failed
  (the top's sign-off and the drop sum).
- The partitions' clock pins: sign-off's clock slew item counts the
  registers' clock pins only (8,913 at the top, still so with signoff
  1.6d), so `make check-partition-clocks` stands in, in a `tool:` row. With
  a `BUFx12` at each pin it passes on the top of commit c7e793b (12.8 to
  23.5 ps against 60 ps).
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
  another folder reruns every stage (`runs/tl_port_repair.rst`).
- The closing stage repeats the final stage's eight lines of extraction and
  SPEF reading (`flow/close.tcl`, `flow/final.tcl`); moving them into a
  shared procedure changes the final stage's inputs and reruns both levels'
  final stages, so it waits for the next rebuild.
- The models of `make model` leave out the up levels and credit totals of
  the second review; their ten checks were run again at commit 1015e39 and
  gave the recorded verdicts (doc/specification.rst, section Model
  checking).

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
| `make tl_link-gds`, `tl_link-abstract`, `tl_port-gds` | clock tree, global and detailed route, repair stage, the top's closing stage, fill and GDS of a level, and the partition's views for the top |
| `make check-floorplan` | the floorplan and scan targets of both placed levels |
| `make check-reset-x`, `check-slvt`, `check-scan` | the project's own four-state reset, SLVT share and scan shift checks (`CHECK_STAGE=final` for the routed databases) |
| `make flat-timing`, `check-ir`, `check-partition-clocks` | flat timing across both levels, the sum of their drops, and the slew of the top's clocks at the partitions' clock pins at TT, from the sign-off runs |
| `make checks-fail`, `flat-timing-fails`, `check-ir-fails`, `check-floorplan-fails`, `check-partition-clocks-fails` | each own check run on its bad input, where it must fail |
| `make signoff` | both levels from a clean checkout to GDS, sign-off at both levels and the own checks (about 4 h at 12 threads; outside CI; `SIGNOFF_ARGS=--record` writes the figures) |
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
