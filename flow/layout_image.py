"""Layout picture: python3 flow/layout_image.py DEF PNG LEF..."""

import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, *lef_files = sys.argv[1:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# Cell and SRAM outlines, signal wires, metal fill, the supply straps and the pins
layout = view.cellview(0).layout()
numbers = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    numbers[info.name] = f"{info.layer}/{info.datatype}@1"
view.clear_layers()
for name, colour, dither in [
    ("OUTLINE", 0x4a7fb5, 1),
    ("Metal3", 0x7fbf7f, 1),
    ("Metal4", 0xbf9fdf, 1),
    ("Metal3.FILL", 0x9a9a9a, 2),
    ("Metal5", 0xc08040, 8),
    ("TopMetal1", 0xd04040, 8),
    ("Metal2.PIN", 0x000000, 0),
    ("Metal3.PIN", 0x000000, 0),
]:
    if name not in numbers:
        continue
    node = lay.LayerPropertiesNode()
    node.source = numbers[name]
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(png_file, 1800, 1220)
