import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="stream a routed DEF out with the cells' own layout")
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--tech", required=True, help="the kit's KLayout technology, for its layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="layout of every cell the DEF places")
parser.add_argument("--allow-empty", default="", help="cells without layout, as a regular expression")
arguments = parser.parse_args()

# the LEF paths are given whole, because the technology's own are relative to the DEF
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in arguments.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

# cells keep their names from the DEF and take their shapes from the kit's GDS; vias
# and fill that the DEF itself defines are kept
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") \
            and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
for gds in arguments.gds:
    layout.read(gds)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)

errors = 0
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
for cell in result.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays empty")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != top.name and cell.parent_cells() == 0:
        print(f"gds: ERROR {cell.name} is placed nowhere")
        errors += 1

if errors:
    sys.exit(f"gds: {errors} errors, {arguments.gds_file} not written")
result.write(arguments.gds_file)
print(f"gds: {arguments.gds_file} written, {result.cells()} cells")
