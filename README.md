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

<img src="runs/tl_port_route.png" width="260" alt="tl_port routed: top logic and register files west, four partitions east">

The design is not signed off. Its RTL is frozen (doc/specification.rst,
section RTL freeze). Both levels are routed with no violation and have their
GDS. The partition was built again with a tree stage that moves clock
buffers to their loads and stitches the chains from clock leaves, and takes
its final database from its eco stage: its full sign-off run reads SIGNOFF
OPEN, with hold and clock slew now met, and misses setup at the tag macro's
write data by 53 ps, port-register skew by 12 ps and the slew limit on
eight pins; the power and drop checks stop on the locked power entry. The
top, routed on the earlier partition's views and taken to GDS from its
route stage, has had a full sign-off run recorded on the new partition: it
misses setup by 75 ps, hold by 12 ps, the slew limit on 118 pins, port
register skew by 12 ps and the drop on VSS, and its layout was made with
the earlier partition abstract (see Open). Figures name their run record
and commit; this text is of the commit that follows 583806e.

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
| Clock, partition | 909 ps at SS 0.63 V 100 C | routed and extracted, final from the eco stage: setup -53.2 ps at 9 endpoints (the tag macro's write data), hold met at +3.0 ps (estimates on the macros' typical-only views) | sign-off `slack`, `runs/tl_link_tree.rst`, commit d846ca2 |
| Clock, top | 909 ps at SS | routed and extracted, no eco repair, timed on the partition of commit d846ca2: setup -75.4 ps (32 endpoints), hold -11.7 ps at SS, -4.9 ps at FF; flat across both levels: setup -75.4 ps, hold -37.7 ps at SS and -13.0 ps at FF (estimates on the register files' and macros' typical-only views) | sign-off `slack`, `make flat-timing`, `runs/tl_port_signoff.rst`, commits e765cf6 (top) and d846ca2 (partition) |
| Cells, each partition | about 19,000 | 18,347 synthesized | `make synth`, commit 9d656c9 |
| Cells, the top's own | about 16,000 (20,000 by review R11) | 45,410 synthesized (46,325 at the freeze) | `make synth`, commit 94822f8 |
| Cells, whole port | about 92,000 | 118,798 synthesized | doc/specification.rst, section Cell count |
| Partition outline | about 3:1 at 54% | 168.048 x 60.480 um (2.78:1), 51.4% placed | `runs/tl_link_route.rst` |
| Top outline | about 1.1:1, channels at most 12 um | 257.472 x 282.960 um (1.099), channels 10.8 um | `doc/floorplan.rst`, `runs/tl_port_tree_overflow.rst` |
| Global route overflow | none before detailed routing | `tl_link` 0; `tl_port` 0 | `runs/tl_link_route.rst`, `runs/tl_port_route.rst` |
| Detailed route | no violation | `tl_link` 0 after ten iterations (69 min, 8 threads), and its eco route 0 after 13; `tl_port` 0 after eight iterations (2 h 48 min, 8 threads) | `runs/tl_link_tree.rst`, commit d846ca2; `runs/tl_port_route.rst`, commit e765cf6 |
| SLVT share | at most 25% of cells | `tl_link` 6.3% final, `tl_port` 7.4% placed | `make check-slvt`, commits d846ca2 and 81ad4d7 |
| Control outputs after reset, four-state | none unknown | none of 13 and 20 unknown | `make check-reset-x`, commit 9d656c9 netlists |
| Scan shift through every chain | every chain | `tl_link` 10 chains shift on the final database, `tl_port` 58 chains at placement | `make check-scan`, commits d846ca2 and 81ad4d7 |
| Line and branch coverage | 90% each | 99.6% of lines, 99.5% of branches (top) | sign-off `coverage`, commit 9d656c9 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | sign-off `mutants`, commit 9d656c9 |
| Equivalence, crossings, structure, size, placement, grid, routing | sign-off | pass on the routed partition; on the top all pass but structure and crossings, which pass with two entries added to its configuration (a run of those two alone) | `runs/tl_link_signoff.rst`, `runs/tl_port_signoff.rst` |
| DRC, LVS | sign-off | pass on the partition of commit d846ca2 and on the top (DRC on 151 of the top's 754 windows) in their full runs | `runs/tl_link_signoff.rst`, `runs/tl_port_signoff.rst` |
| Static IR drop | 3% a rail summed, 0.5% in the partition and 2.5% in the top | `tl_port` VSS 3.40%, VDD within the bar; `tl_link` not measured: sign-off stops on the locked power entry of `fakeram_256x128` | `runs/tl_port_signoff.rst`, `runs/tl_link_signoff.rst` |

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
- The partition to GDS: clock tree with its buffers moved to their loads
  and chains from clock leaves, global route, detailed route with no
  violation (taller outline, 168.048 x 60.480 um), eco stage with a clean
  route, fill, GDS and its views for the top, one session a corner.
  Sign-off's hold, clock slew, equivalence, crossings, structure,
  placement, grid, routing, DRC, LVS and gate-level runs pass on it
  (`runs/tl_link_tree.rst`, `runs/tl_link_signoff.rst`).
- The top to GDS on the routed partition's views: scan chains built from
  whole clock leaves, global route with no overflow, and a detailed route
  with no violation after eight iterations (`runs/tl_port_route.rst`).
  A full sign-off run is recorded (`runs/signoff.csv`); its equivalence,
  placement, grid, routing, DRC, LVS, power, mutants and gate-level runs
  pass (`runs/tl_port_signoff.rst`).
- Own checks, each seen to fail on a bad input: four-state reset, SLVT
  share, scan shift, the floorplan and scan targets, flat timing across the
  levels and the sum of the two levels' drops.

## Open

Each miss with its figure stands in `signoff/pending`.

- The top's final database is taken from its route stage. Its eco stage
  ran once: the repair brought setup to +4.9 ps on its own estimate with
  938 hold buffers, but the route of the changed nets stayed at 19
  violations, all at 13 cells that the stage had moved and then locked
  unlegalized; the stage now leaves them to legalization, which was checked
  on the top but not routed (`runs/tl_port_route.rst`). The top's full
  sign-off run, on the new partition, misses setup at SS by 75.4 ps (32
  endpoints), hold by 11.7 ps at SS, the slew limit on 118 pins,
  port-register skew (57.1 ps at SS against 45.5 ps) and the drop on VSS
  (3.40% against its 2.5% share); `macros` fails because the
  top's layout holds the earlier partition abstract, whose obstructions
  differ by up to 0.1 um (`runs/tl_port_signoff.rst`). Flat timing across
  both levels reads setup -75.4 ps, hold -37.7 ps at SS (the fabric's
  inputs to the transmit ingress) and -13.0 ps at FF.
- Three fixes for the top's next build are committed but not yet run to
  sign-off: bumps from 10 um with 2.0 um M8 and M9 straps for the VSS drop
  (about 2.0% when estimated with the routed top's power), late clock-gate
  branches taken from ahead of their delay buffers for the port-register
  skew (57.1 ps at SS; the rebuilt top's tree stage reads 26.3 ps on the
  placement estimate), and chains restitched from the net at the first
  register's scan input, so that the scan port buffers stay (both kept in
  that tree). The rebuild has reached its global route.
- The partition misses setup at SS by 53.2 ps at the tag macro's write
  data, because the macro's clock pin joins an early leaf 51 ps ahead of the
  read pointer's and the eco stage's setup repair placed a clone on a long
  wire, timing new nets with no wire. Its port registers of `clk` spread by
  57.1 ps at SS, eight pins break the slew limit (the same clones), and
  three scan inputs lost their port buffer when the chains were restitched
  (`runs/tl_link_tree.rst`). Hold and clock slew are met.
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
| `make flat-timing`, `check-ir` | flat timing across both levels and the sum of their drops, from the sign-off runs |
| `make checks-fail`, `flat-timing-fails`, `check-ir-fails`, `check-floorplan-fails` | each own check run on its bad input, where it must fail |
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
