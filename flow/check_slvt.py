import re
import sys

LIMIT = 25.0
STANDARD_CELL = re.compile(r".*_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# instance masters of a DEF's COMPONENTS section, with its declared count
def def_masters(path):
    masters = []
    declared = None
    statement = ""
    inside = False
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if not inside:
                found = re.match(r"COMPONENTS (\d+) ;$", text)
                if found:
                    declared = int(found.group(1))
                    inside = True
                continue
            if text == "END COMPONENTS":
                break
            statement += " " + text
            if not statement.rstrip().endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if len(fields) < 3 or fields[0] != "-":
                sys.exit(f"FAIL {path}: unparsed component '{' '.join(fields)}'")
            masters.append(fields[2])
    if declared is None:
        sys.exit(f"FAIL {path}: no COMPONENTS section")
    if statement.strip() or len(masters) != declared:
        sys.exit(f"FAIL {path}: {len(masters)} components read, {declared} declared")
    return masters


# cell instances of a structural netlist's modules
def netlist_masters(path):
    masters = []
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    with open(path) as lines:
        for line in lines:
            found = instance.match(line)
            if found and found.group(1) not in keywords:
                masters.append(found.group(1))
    if not masters:
        sys.exit(f"FAIL {path}: no cell instance found")
    return masters


failed = False
for path in sys.argv[1:]:
    masters = def_masters(path) if path.endswith(".def") else netlist_masters(path)
    cells = [master for master in masters
             if STANDARD_CELL.match(master) and not PHYSICAL_ONLY.match(master)]
    slvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))
    others = len(masters) - len(cells)
    if not cells:
        sys.exit(f"FAIL {path}: no standard cell")
    share = 100.0 * slvt / len(cells)
    verdict = "pass" if share <= LIMIT else "FAIL"
    print(f"{verdict} {path}: {slvt} SLVT of {len(cells)} standard cells, {share:.1f}% "
          f"(limit {LIMIT:.0f}%), {others} taps, fill and macros aside")
    failed = failed or share > LIMIT

sys.exit(1 if failed else 0)
