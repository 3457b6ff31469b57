import argparse
import json
import re
import sys

SHARE = re.compile(r"^([-+0-9.eE]+) %")


def fail(message):
    sys.exit(f"FAIL {message}")


# worst drop of each supply net of one level, in % of the supply, from sign-off's ir items
def drops(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        fail(f"{path}: the run has no ir check")
    if check.get("status") in ("error", "n/a"):
        fail(f"{path}: ir did not measure a drop ({check.get('status')})")
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        share = SHARE.match(item.get("text", ""))
        if item.get("status") == "error" or not share:
            fail(f"{path}: unparsed ir item {name}: {item.get('text')!r}")
        found[name[len("drop/"):]] = float(share.group(1))
    if not found:
        fail(f"{path}: no drop/NET item in the ir check")
    return report.get("name", path), found


parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+", help="report.json of each level's sign-off run")
parser.add_argument("--limit", type=float, default=3.0, help="limit of the summed drop, % of the supply")
arguments = parser.parse_args()
if len(arguments.reports) < 2:
    fail("give the report of every level, partition and top")

levels = [drops(path) for path in arguments.reports]
names = [name for name, _ in levels]
if len(set(names)) != len(names):
    fail(f"a level is given twice: {', '.join(names)}")
nets = set(levels[0][1])
for name, found in levels[1:]:
    if set(found) != nets:
        fail(f"{name} has drops of {sorted(found)}, {levels[0][0]} of {sorted(nets)}")

failed = False
for net in sorted(nets):
    parts = [found[net] for _, found in levels]
    total = sum(parts)
    verdict = "pass" if total <= arguments.limit else "FAIL"
    failed = failed or total > arguments.limit
    shares = " + ".join(f"{name} {share:.3f}%" for (name, _), share in zip(levels, parts))
    print(f"{verdict} {net}: {shares} = {total:.3f}% (limit {arguments.limit:g}%)")

sys.exit(1 if failed else 0)
