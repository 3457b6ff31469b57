import re
import sys
import tomllib

import odb

level, folder = sys.argv[1:3]
database = sys.argv[3] if len(sys.argv) > 3 else f"{folder}/place.odb"

# floorplan and scan targets of each level
targets = {
    "tl_link": {
        "utilization": (50.0, 66.0),
        "macros": {"fakeram_256x64": ("R0", "MY"), "fakeram7_256x34": ("R0", "MY")},
        "halo": (1.08, 5.9),
        "pins_face_rows": True,
        "edges": [(r"lnk_.*", "east"), (r".*", "west")],
        "supply_layer": "M6",
        "tapped_short_rows": False,
        "chains": 10,
        "chain_length": 600,
    },
    "tl_port": {
        "utilization": (60.0, 85.0),
        "macros": {"tl_link": "R0", "fakeregfile_128x64": ("R0", "MY")},
        "halo": (0.54, 0.54),
        "pins_face_rows": False,
        "edges": [(r"lnk[0-3]_.*", "east"), (r"(ring|scan)_.*", "north"), (r".*", "west")],
        "supply_layer": None,
        "tapped_short_rows": True,
        "chains": 18,
        "chain_length": 600,
    },
}[level]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def microns(value):
    return value / block.getDbUnitsPerMicron()


def bounds(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def inside(inner, outer):
    return (outer[0] <= inner[0] and outer[1] <= inner[1]
            and inner[2] <= outer[2] and inner[3] <= outer[3])


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width > 0 and height > 0


db = odb.dbDatabase.create()
if odb.read_db(db, database) is None:
    sys.exit(f"FAIL cannot read {database}")
block = db.getChip().getBlock()
die = bounds(block.getDieArea())
core = bounds(block.getCoreArea())

# utilization: cells, taps and macros over the core
cell_area = 0
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isFiller():
        continue
    cell_area += master.getWidth() * master.getHeight()
    if master.getType() == "BLOCK":
        macros.append(inst)
    if not inst.isPlaced():
        fail(f"{inst.getName()} is not placed")
core_width, core_height = core[2] - core[0], core[3] - core[1]
utilization = 100.0 * cell_area / (core_width * core_height)
low, high = targets["utilization"]
print(f"utilization {utilization:.1f}% of {microns(core_width):.3f} x {microns(core_height):.3f} um core")
if not low <= utilization <= high:
    fail(f"utilization {utilization:.1f}% outside {low} to {high}%")

# macros: orientation, inside the core, no overlap
for inst in macros:
    name = inst.getMaster().getName()
    allowed = targets["macros"].get(name)
    if allowed is None:
        fail(f"{inst.getName()} is an unplanned macro {name}")
        continue
    orient = inst.getOrient()
    if orient not in (allowed if isinstance(allowed, tuple) else (allowed,)):
        fail(f"{inst.getName()} is {orient}, planned {allowed}")
    if not inside(bounds(inst.getBBox()), core):
        fail(f"{inst.getName()} lies outside the core")
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        if overlap(bounds(first.getBBox()), bounds(second.getBBox())):
            fail(f"{first.getName()} overlaps {second.getName()}")

# every macro's signal pins lie on one edge, and just beyond its keep-out on that side
# there are rows for the logic that they face
if targets["pins_face_rows"]:
    rows = [bounds(row.getBBox()) for row in block.getRows()]
    reach = round((targets["halo"][0] + 0.3) * block.getDbUnitsPerMicron())
    for inst in macros:
        pins = [bounds(box) for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"
                for box in [iterm.getBBox()]]
        box = bounds(inst.getBBox())
        if all(pin[0] == box[0] for pin in pins):
            face_x = box[0] - reach
        elif all(pin[2] == box[2] for pin in pins):
            face_x = box[2] + reach
        else:
            fail(f"{inst.getName()} has signal pins on more than one edge")
            continue
        faced = [row for row in rows if row[0] <= face_x <= row[2] and box[1] <= row[1] < box[3]]
        if microns(sum(row[3] - row[1] for row in faced)) < 0.9 * microns(box[3] - box[1]):
            fail(f"{inst.getName()} does not face rows on its pin edge")

# keep-outs: no row inside a macro halo, every row long enough for taps
halo_x, halo_y = (round(value * block.getDbUnitsPerMicron()) for value in targets["halo"])
keepouts = []
for inst in macros:
    box = bounds(inst.getBBox())
    keepouts.append((inst.getName(), (box[0] - halo_x, box[1] - halo_y,
                                      box[2] + halo_x, box[3] + halo_y)))
# a row shorter than 14 um gets no tap from the tap placer; at the top the end cells of the
# short rows in the east strip are tap cells, so there such a row needs one of its own
taps = [bounds(inst.getBBox()) for inst in block.getInsts()
        if inst.getMaster().getType() == "CORE_WELLTAP"]
for row in block.getRows():
    box = bounds(row.getBBox())
    if microns(box[2] - box[0]) < 14.0:
        if not targets["tapped_short_rows"]:
            fail(f"row {row.getName()} is shorter than 14 um")
        elif not any(inside(tap, box) for tap in taps):
            fail(f"row {row.getName()} is shorter than 14 um and holds no tap cell")
    for name, keepout in keepouts:
        if overlap(box, keepout):
            fail(f"row {row.getName()} enters the keep-out of {name}")
            break
for inst in block.getInsts():
    if inst.getMaster().getType() == "BLOCK" or inst.getMaster().isFiller():
        continue
    box = bounds(inst.getBBox())
    for name, keepout in keepouts:
        if overlap(box, keepout):
            fail(f"{inst.getName()} lies in the keep-out of {name}")
            break

# pin sides
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    side = next(edge for pattern, edge in targets["edges"] if re.fullmatch(pattern, name))
    placed = [pin.getBBox() for pin in bterm.getBPins()]
    if not placed:
        fail(f"pin {name} is not placed")
        continue
    box = bounds(placed[0])
    found = {"west": box[0] == die[0], "east": box[2] == die[2],
             "north": box[3] == die[3], "south": box[1] == die[1]}
    if not found[side]:
        fail(f"pin {name} is not on the {side} edge")

# at the top, each link pin faces its partition's own pin
if level == "tl_port":
    for inst in macros:
        if inst.getMaster().getName() != "tl_link":
            continue
        link = re.search(r"(\d+)$", inst.getName()).group(1)
        for iterm in inst.getITerms():
            name = iterm.getMTerm().getName()
            if not name.startswith("lnk_"):
                continue
            bterm = block.findBTerm(f"lnk{link}_{name[4:]}")
            if bterm is None:
                fail(f"no top pin for {inst.getName()}/{name}")
                continue
            inner = iterm.getBBox()
            outer = bterm.getBPins()[0].getBBox()
            if (inner.yMin() + inner.yMax()) != (outer.yMin() + outer.yMax()):
                fail(f"pin {bterm.getName()} is not level with {inst.getName()}/{name}")

# routing layers: the flow's setting against the specification's limit
tech = db.getTech()
with open(f"signoff/{level}.limits.toml", "rb") as limits_file:
    top_layer = tomllib.load(limits_file)["routing"]["top_layer"]
with open("flow/pnr.mk") as makefile:
    setting = re.search(rf"^{level}_ROUTING_LAYERS := (\S+)-(\S+)$", makefile.read(), re.M)
if setting is None:
    fail(f"flow/pnr.mk sets no routing layers for {level}")
elif setting.group(2) != top_layer:
    fail(f"the flow routes {level} up to {setting.group(2)}, the limit is {top_layer}")
top_level = tech.findLayer(top_layer).getRoutingLevel()
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer()
            if bterm.getSigType() in ("POWER", "GROUND"):
                if targets["supply_layer"] and layer.getName() != targets["supply_layer"]:
                    fail(f"supply pin {bterm.getName()} on {layer.getName()}")
            elif layer.getRoutingLevel() > top_level:
                fail(f"pin {bterm.getName()} on {layer.getName()} above {top_layer}")

# scan chains: follow each scan input through SI and QN to its scan output, across the
# buffers and inverters that the stitch and the repair put between flops. Hold repair of the
# shift mode strings delay buffers between flops: on the top's final database at commit f74900e,
# u_rx_datapath.u_reorder.u_bitmap.head[8] reached the next flop's SI through 13 of them, and
# a trace of 8 stages ended there and failed chain 9, which the shift simulation passes.
def next_stage(net):
    nets = [net]
    for _ in range(64):
        scan_inputs = []
        ports = []
        following = []
        for net in nets:
            ports += [bterm.getName() for bterm in net.getBTerms()]
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                if iterm.getMTerm().getName() == "SI":
                    scan_inputs.append(iterm.getInst())
                elif re.match(r"(BUF|INV|HB)", iterm.getInst().getMaster().getName()):
                    output = next(term for term in iterm.getInst().getITerms()
                                  if term.isOutputSignal())
                    if output.getNet() is not None:
                        following.append(output.getNet())
        if scan_inputs or any(port.startswith("scan_out") for port in ports):
            return scan_inputs, ports
        nets = following
    return [], []


chains = 0
for bterm in block.getBTerms():
    match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
    if match is None or bterm.getNet() is None:
        continue
    index = match.group(1)
    flops, ports = next_stage(bterm.getNet())
    length = 0
    while len(flops) == 1 and length <= 100000:
        length += 1
        flops, ports = next_stage(flops[0].findITerm("QN").getNet())
    if length == 0:
        continue
    chains += 1
    print(f"chain {index}: {length} flops")
    if flops:
        fail(f"chain {index} forks after {length} flops")
    elif f"scan_out[{index}]" not in ports:
        fail(f"chain {index} of {length} flops does not end at scan_out[{index}]")
    if length > targets["chain_length"]:
        fail(f"chain {index} has {length} flops, more than {targets['chain_length']}")
if chains != targets["chains"]:
    fail(f"{chains} scan chains, planned {targets['chains']}")

if failures:
    print(f"check_floorplan {level}: {len(failures)} failures")
    sys.exit(1)
print(f"check_floorplan {level}: pass")
