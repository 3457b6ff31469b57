import os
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
layout = db.Layout()
layout.read(def_file, options)
top_name = layout.top_cell().name
box = layout.top_cell().dbbox()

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
