import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, *lef_files = sys.argv[1:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lef_files]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.instance_property_name = "name"
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
top_name = top.name
box = top.dbbox()

# registers of the transmit path in blue, of the receive path in green, of the ring in grey
paths = {
    "TRANSMIT": (r"u_(tx_|window|replay|credit_table|spray|sequencer)", 0x1040ff),
    "RECEIVE": (r"u_rx_", 0x00a000),
    "RING": (r"u_(ring_|link_regs|port_regs)", 0x606060),
}
path_layers = {name: layout.layer(db.LayerInfo(name)) for name in paths}
for instance in top.each_inst():
    name = instance.property("name") or ""
    if instance.bbox().height() * layout.dbu > 2.0:
        continue
    for path, (pattern, _) in paths.items():
        if re.match(pattern, name.replace("\\", "")):
            top.shapes(path_layers[path]).insert(instance.bbox())
            break

view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().cell(top_name)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.add_missing_layers()

# cell outlines, macros hatched, supply straps up to M7 as frames, pins in red
styles = {
    "OUTLINE": (0x909090, 1),
    "M4.OBS": (0xe08020, 5),
    "M5": (0x2060d0, 1),
    "M6": (0x20a040, 1),
    "M7": (0xd0a000, 1),
    "M4.PIN": (0xd00000, 0),
}
styles.update({path: (color, 0) for path, (_, color) in paths.items()})
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = view.cellview(index).layout().get_info(node.layer_index()).name
    node.visible = name in styles
    if name in styles:
        color, dither = styles[name]
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = dither
    layers.next()

view.max_hier_levels = 10
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
width = 1600
view.save_image(png_file, width, int(width * box.height() / box.width() * 1.02))
