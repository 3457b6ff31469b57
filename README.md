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

<img src="runs/tl_port_place.png" width="260" alt="tl_port placed: top logic and reorder banks west, four partitions east">

The design is not signed off. It is placed at full size at both levels, and
routing waits for a change of the partition's floorplan (see Open).

## Targets and results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Transmit rate, 4 links, 8 or more destinations | at least 3.99 flits a cycle | 4.000 | bench `test=workload`, commit 751e72f |
| Receive rate | at least 3.99 flits a cycle | 4.000 | bench `test=workload`, commit 751e72f |
| Transmit latency, west pin to east pin | at most 8 cycles | 8 | bench `test=workload`, commit 751e72f |
| Receive latency, in-order flit | at most 10 cycles | 8 | bench `test=workload`, commit 751e72f |
| Single destination at the default limit | recorded | 1.949 flits a cycle | bench `test=single_dest`, commit 751e72f |
| Clock | 909 ps at SS 0.63 V 100 C | placed, ideal clocks: `tl_link` +14.7 ps, `tl_port` +36.1 ps (estimate) | `runs/placement.rst`, commit cc0efdb |
| Cells, each partition | about 19,000 | 18,759 synthesized, 19,193 placed | `runs/synthesis.rst`, commits e0bbdcf and cc0efdb |
| Cells, the top's own | about 16,000 (20,000 by review R11) | 40,610 synthesized | `runs/synthesis.rst`, commit 72e8231 |
| Cells, whole port | about 92,000 | 115,646 synthesized | `runs/synthesis.rst` |
| Partition outline | about 3:1 at 54% | 168.048 x 56.160 um, 54.0% at the floorplan | `doc/floorplan.rst` |
| Top outline | about 1.1:1, channels at most 12 um | 241.920 x 265.680 um (1.098), channels 10.8 um | `doc/floorplan.rst` |
| Global route overflow | none before detailed routing | `tl_link` 0, `tl_port` 1,112 | `runs/placement.rst`, commit cc0efdb |
| SLVT share | at most 25% of cells | `tl_link` 7.0%, `tl_port` 7.5% placed | `make check-slvt`, commit cc0efdb databases |
| Control outputs after reset, four-state | none unknown | none of 11 and 16 unknown | `make check-reset-x`, commit cc0efdb netlists |
| Scan shift through every chain | every chain | 10 and 52 chains shift | `make check-scan`, commit cc0efdb databases |
| Line and branch coverage | 90% each | 99.6% of lines, 98.7% of branches | sign-off `coverage`, commit 751e72f |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | sign-off `mutants`, commit 751e72f |
| Static IR drop, routing, DRC, LVS, sign-off timing | sign-off | not run yet | |

## Closed

- The specification, interface, integration notes, constraints and floorplan
  documents, and the design review with items R1 to R17.
- Model checks of the link protocol and the receive pipeline (`make model`),
  whose two protocol findings are in the specification.
- The full RTL of both levels and the self-checking testbench of twelve
  runs; sign-off's `lock`, `design` and `bench` pass on both levels, and its
  `coverage` and `mutants` at the top.
- Synthesis, constraints of both modes, scan swap and stitch, floorplan, power
  grid and placement of both levels at full size, with setup met at SS before
  the clock tree. Sign-off's early check passes on the placed partition.

## Open

Each miss with its figure stands in `signoff/pending`.

- The window macros of the partition are turned R90 to fit its 54 um height,
  and the trial route shows that no pin of a turned macro can be reached in
  this kit (`runs/macro_trial_route.rst`, review item R17). Every upright
  floorplan gives up one of the specification's outline targets, and two
  `fakeram_256x64` in place of the `fakeram_256x128` would keep them but
  change the specification's macro list. Routing of the partition waits for
  that decision.
- The top's global route still overflows by 1,112 beside links 0 and 1.
- The port is about 26% over its estimated 92,000 cells (`runs/synthesis.rst`).
  The locked planned sizes (38,000 a partition, 32,000 the top) are twice the
  specification's estimates, so sign-off's size check holds the design more
  loosely than the requirements do.
- Not run yet: the clock tree, routing, GDS, the whole sign-off at either
  level, flat timing, and the IR drop of the two levels added. The project's
  own checks of the reset, the SLVT share and the scan chains (`make
  check-reset-x`, `check-slvt`, `check-scan`, each seen to fail on its bad
  input by `make checks-fail`) are not in CI yet.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
uses. It runs sign-off's function checks on both levels (`lock`, `design`,
`bench`, and `mutants` at the top), the reference model's tests, synthesis,
floorplan, power grid and placement of the partition with sign-off's early
check and the floorplan check, and synthesis of the top with its early check,
and ends with a line of passed and failed steps.

| Command | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs every run (`RUN=name` for one) |
| `make model` | the Murphi model checks (needs the Debian package `rumur`; outside CI) |
| `make synth` | synthesis of both levels into `build/<level>/synth.v` |
| `make place` | floorplan, power grid and placement of both levels |
| `make check-floorplan` | the floorplan and scan targets of both placed levels |
| `make check-reset-x`, `check-slvt`, `check-scan` | the project's own four-state reset, SLVT share and scan shift checks |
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
| `flow/` | synthesis, scan, floorplan, power grid, placement and view scripts |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `designs/`, `design.json` | design descriptions of the partition and the top |
| `doc/` | specification and notes |
| `runs/` | run table, run records and layout pictures |
