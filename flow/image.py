# Layout picture of a checkpoint

import os
import sys

import klayout.db as db
import klayout.lay as lay

build, stage = sys.argv[1], sys.argv[2]
lefs = os.environ["LEF_FILES"].split()
def_file = os.path.join(build, stage + ".def")
png_file = os.path.join(build, stage + ".png")

# Read the DEF with the LEF views
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(lef) for lef in lefs]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
config.produce_labels = False
config.produce_lef_labels = False
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_regions = True
config.region_layer = "REGIONS"
print(f"image: reading {def_file}")
view = lay.LayoutView()
view.load_layout(def_file, options, True)

# Flatten, so that every cell is drawn as its outline and not as a named frame
layout = view.active_cellview().layout()
layout.top_cell().flatten(True)
view.max_hier()

# Show outlines, pins, blockages, guides and the level's chosen metals only
metal_colours = {"M4": 0x404040, "M5": 0x60a060, "M6": 0xc06060, "M7": 0x6080ff, "M8": 0xc080ff, "M9": 0xffa040}
colours = {"OUTLINE": 0x8080a0, "PLACEMENT_BLK": 0xe0a000, "REGIONS": 0x00c0c0, "M4.PIN": 0x000000, "M5.PIN": 0x000000}
for metal in os.environ.get("IMAGE_LAYERS", "").split():
    colours[metal] = metal_colours[metal]
view.clear_layers()
view.add_missing_layers()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.source.split(" ")[0]
    if name in colours:
        node.fill_color = colours[name]
        node.frame_color = colours[name]
        node.dither_pattern = 1 if name == "OUTLINE" else 5
        node.visible = True
    else:
        node.visible = False
    view.set_layer_properties(layers, node)
    layers.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("min-inst-label-size", "100000")
# Show the whole die, or the window in microns that IMAGE_WINDOW gives ("x0 y0 x1 y1")
window = os.environ.get("IMAGE_WINDOW")
if window:
    x0, y0, x1, y1 = (float(value) for value in window.split())
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    png_file = os.path.join(build, stage + "_window.png")
else:
    view.zoom_fit()
view.save_image(png_file, 1600, 1600)
print(f"image: wrote {png_file}")
