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
section RTL freeze). The last sign-off of both levels is that of commit
c7e793b (`runs/tl_port_repair_nets.rst`): the partition passed every check
but power and drop, which then stopped on the locked power entry, and the
top passed every check but the slew limit on the 100 loads of one net
(358.7 ps at FF against 320 ps).

Since then the limits name the split window macros, so the partition's
power and drop are measured (27.4 mW, 0.24% and 0.28%, estimates), and the
flow was changed at the causes of the two remaining misses and of the thin
hold margin (commit 909f521): a fanout bound of 64 at the top, estimated
wires for every net that the repair stage makes or changes, a split of the
loads of a slew driver that has no stronger cell, and wider hold margins at
macro inputs. The post-route stage was renamed the repair stage (commit
cfc8588), so that ECO names only the change order that follows the kit
update. These changes were tried in build folders of their own
(`runs/closure_trials.rst`): the partition rebuilt from its route passes
every sign-off check (setup +13.7 ps, hold +3.5 ps at FF, drop 0.24% and
0.28%) but the record of its figures, which only `--record` writes;
the top, rebuilt from placement on the partition views of commit c7e793b,
routed with no overflow and no violation (global route setup +8.1 ps, where
it read -26.0 ps before), but after its repair stage's clock pass 30 pins on
three nets that the pass made or changed read over the slew limit once
routed, so the top's slew is not closed. Three fixes that the top's trial
called for followed (commits fb4212b, 12a6220 and e8e83e4) and have been run
only as far as the trial's timing pass reached. A `make signoff` of this
commit from an empty build folder has not been run. Figures name their run
record and commit; this text is of the commit that follows e8e83e4.

## Targets and results

Figures marked as estimates rest on the typical-only macro views or, at the
top, on a partition view written before routing. Trial figures come from
the flow of commit 909f521 in a build folder of its own, not from a clean
`make signoff`.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Transmit rate, 4 links, 8 or more destinations | at least 3.99 flits a cycle | 4.000 | bench `test=workload`, commit 81ad4d7 |
| Receive rate | at least 3.99 flits a cycle | 4.000 | bench `test=workload`, commit 81ad4d7 |
| Transmit latency, west pin to east pin | at most 8 cycles | 8 | bench `test=workload`, commit 81ad4d7 |
| Receive latency, in-order flit | at most 10 cycles | 8 | bench `test=workload`, commit 81ad4d7 |
| Single destination at the default limit | recorded | 1.949 flits a cycle | bench `test=single_dest`, commit 81ad4d7 |
| Clock, partition | 909 ps at SS 0.63 V 100 C | trial, routed, repair stage and extracted: setup +13.7 ps (output), +37.4 ps (register), hold +3.5 ps at FF (an input port's register), 336 hold buffers and 92 at macro inputs; at commit c7e793b +14.4 ps and +0.4 ps; estimates on the macros' typical-only views | sign-off `slack`, `runs/closure_trials.rst`, flow of commit 909f521 |
| Clock, top | 909 ps at SS | at commit c7e793b, routed, repair and closing stages (474 slvt swaps) and extracted: setup +10.2 ps, hold +5.4, +8.5 and +1.5 ps at SS, TT and FF; flat across both levels setup +10.2 ps, hold +5.3 ps at SS and +1.0 ps at FF (inside a partition); trial of the new flow, routed after its clock pass: setup -28.3 ps, hold -23.0 ps ahead of its timing pass; estimates on the register files' and macros' typical-only views | sign-off `slack` and `make flat-timing`, `runs/tl_port_repair_nets.rst`, commit c7e793b; trial in `runs/closure_trials.rst` |
| Cells, each partition | about 19,000 estimated; 18,347 planned | 18,347 synthesized | `make synth`, commit 9d656c9 |
| Cells, the top's own | about 16,000 estimated; 45,410 planned | 45,410 synthesized (46,325 at the freeze) | `make synth`, commit 94822f8 |
| Cells, whole port | about 92,000 estimated; 118,798 planned | 118,798 synthesized; sign-off's size check (1.5 times the locked planned size) passes at both levels | doc/specification.rst, section Cell count |
| Macros | one 256x128 a partition, 16 in all | 20: the window data in two `fakeram_256x64` a partition, a standing difference (review item R17) | doc/specification.rst, section Floorplan |
| Partition outline | about 3:1 at 54%; die area at most 10,164 um2 | 168.048 x 60.480 um (2.78:1, 10,164 um2), 51.4% placed | sign-off `goals`, `runs/closure_trials.rst` |
| Top outline | about 1.1:1, channels at most 12 um; die area at most 72,855 um2 | 257.472 x 282.960 um (1.099, 72,855 um2), channels 10.8 um | `doc/floorplan.rst`, `runs/tl_port_tree_overflow.rst` |
| Global route overflow | none before detailed routing | `tl_link` 0; `tl_port` 0 | `runs/make_signoff.rst`, commit 5da29d3; `runs/closure_trials.rst` |
| Detailed route | no violation | `tl_link` 0 after 12 iterations, and its repair routes 0; `tl_port` 0 after 8 iterations, and its two repair routes of every signal net 0; every signal net has a wire, which the repair stage checks | `runs/make_signoff.rst`, commit 5da29d3; `runs/tl_port_repair_nets.rst`, commit c7e793b; `runs/closure_trials.rst` |
| SLVT share | at most 25% of cells | `tl_link` 6.3% final, `tl_port` 7.2% final | `make check-slvt`, `runs/tl_port_repair_nets.rst`, commit c7e793b |
| Control outputs after reset, four-state | none unknown | none of 13 and 20 unknown | `make check-reset-x`, commit 9d656c9 netlists |
| Scan shift through every chain | every chain | `tl_link` 10 chains and `tl_port` 58 chains shift on their final databases | `make check-scan`, `runs/tl_port_repair_nets.rst`, commit c7e793b |
| Line and branch coverage | 90% each | 99.6% of lines, 99.5% of branches (top) | sign-off `coverage`, commit f1dc75b |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 with the back-door bench (28 of 30 by the design's own bench, which a release counts), 20 of 20 | sign-off `mutants`, commit f1dc75b |
| Equivalence, crossings, structure, size, placement, grid, routing | sign-off | pass on both levels | `runs/closure_trials.rst` (partition); `runs/tl_port_repair_nets.rst`, commit c7e793b (top) |
| DRC, LVS | sign-off | pass on both levels | `runs/closure_trials.rst`; `runs/tl_port_repair_nets.rst`, commit c7e793b |
| Slew limit | 320 ps at every corner | `tl_link` passes (trial); `tl_port` at commit c7e793b 15 pins over at SS (322.8 ps), 28 at TT, 46 at FF (358.7 ps), on one net of 100 loads; trial of the new flow after its clock pass, 30 pins over on three nets (worst 508.8 ps) | sign-off `electrical`, `runs/closure_trials.rst` |
| Static IR drop | 3% a rail summed, 0.5% in the partition and 2.5% in the top | `tl_link` 27.4 mW at TT, VDD 0.24%, VSS 0.28%; `tl_port` VDD 1.26%, VSS 1.76%; summed VDD 1.50%, VSS 2.05%; estimates, since the macros' power comes from their Liberty views and the power table | sign-off `power` and `ir`, `make check-ir`, `runs/closure_trials.rst`, databases of commit c7e793b |

## Closed

- The specification, interface, integration notes, constraints and floorplan
  documents, and the design review with items R1 to R23. Items R18 to R23
  are the six cases of a second review of the plan: up levels on every
  credit boundary, a receiver that never holds the link, 16-bit credit
  totals, a peer duty for the credit zero point after a reset, and a reset
  synchronizer that also asserts on a clock edge.
- The window data in two `fakeram_256x64`: the accepted implementation of
  the window and a standing difference from the requirements' macro list,
  20 macros in place of 16, because a turned `fakeram_256x128` has no
  reachable pin and an upright one needs an 86.4 um partition (review item
  R17).
- The planned sizes are those of synthesis: 18,347 cells a partition, 45,410
  of the top's own and 118,798 for the port. Sign-off's size check, at 1.5
  times the locked planned size, passes at both levels.
- Model checks of the link protocol and the receive pipeline (`make model`),
  whose two protocol findings are in the specification.
- The RTL of both levels, frozen, and the self-checking testbench of 14
  runs, each new test seen to fail on a bad input. `test=ecc_positions`
  flips every position of the window's code word through doors bound into
  the macro models and runs under a top of its own, as a sign-off extra
  bench, since the design's own bench may not reach inside the design.
  Sign-off's `lock`, `design`, `bench` and `coverage` pass on both levels
  and `mutants` at the top, in CI.
- Synthesis, constraints of both modes, scan swap and stitch, floorplan
  with upright window macros, power grid and placement of both levels.
- The partition to GDS and its views for the top, one session a corner.
  From its route of commit 5064805, the repair stage of commit 909f521
  (trial) gives a partition that passes every sign-off check but the record
  of its figures (`runs/closure_trials.rst`).
- The partition's power and drop, and the two levels' drops summed (`make
  check-ir`), on the limits as now specified.
- The top to GDS on the partition views, rebuilt from synthesis by `make
  signoff` and its repair stage again at commit c7e793b: global route with
  no overflow, detailed route with no violation, the repair stage in two
  passes, each routing every signal net again with no violation, and the
  closing stage. Its sign-off of commit c7e793b passes every check but the
  slew limit (`runs/make_signoff.rst`, `runs/tl_port_repair_nets.rst`).
- Flat timing across both levels, on each level's sign-off netlist and
  parasitics (`runs/tl_port_repair_nets.rst`, commit c7e793b).
- Own checks, each seen to fail on a bad input: four-state reset, SLVT
  share, scan shift, the floorplan and scan targets, flat timing across the
  levels, the sum of the two levels' drops and the slew at the partitions'
  clock pins. `make signoff` now runs all of them.

## Open

Each miss with its figure stands in `signoff/pending`.

- `make signoff` has not run in one start from an empty build folder, and
  not at this commit. The closure needs that run with `--record`, then the
  frozen design declared from it.
- The top's slew limit. At commit c7e793b the 100 loads of one net, the
  reorder bitmap's bank 1 release strobe, read 358.7 ps at FF against
  320 ps. The fanout bound now keeps every signal net at 64 loads or fewer,
  but in the trial the repair stage's own new nets read up to three times
  their placement estimate once routed (`net15798`, 118.2 ps estimated and
  372.8 ps routed), and a copy of a buffer on its input net overloaded the
  `scan_mode` port buffer (508.8 ps). The copy is gone (commit 12a6220); the
  stage still needs a pessimistic target or a global-route view for the
  nets that it makes (`runs/closure_trials.rst`).
- The top's hold margin: +1.5 ps at FF at commit c7e793b. Its macro inputs
  under 10 ps now get a buffer, which has not been routed at the top yet;
  the partition's trial reads +3.5 ps.
- The partitions' clock pins: sign-off's clock slew item counts the
  registers' clock pins only (8,913 at the top, still so with signoff
  1.6d), so `make check-partition-clocks` stands in, in a `tool:` row. With
  a `BUFx12` at each pin it passes on the top of commit c7e793b (12.8 to
  23.5 ps against 60 ps).
- Two mutants survive the design's own bench: the ECC decoder constant,
  which only the extra bench `test=ecc_positions` catches, so a release run
  counts it as surviving, and a partition's `top_port_up` stuck at 1, which
  only `test=staggered_release` shows; that run forces a synchronized reset,
  so it runs in CI through `make bench` and not in sign-off's bench.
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
