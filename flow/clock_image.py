# Clock tree picture

import colorsys
import sys

import klayout.db as db
import klayout.lay as lay

edge_file, png_file = sys.argv[1], sys.argv[2]

# Read the outlines and edges
die = None
blocks = []
edges = []
with open(edge_file) as text:
    for line in text:
        fields = line.split()
        if fields[0] == "die":
            die = db.DBox(*map(float, fields[1:5]))
        elif fields[0] == "block":
            blocks.append(db.DBox(*map(float, fields[2:6])))
        elif fields[0] == "edge":
            edges.append((int(fields[1]), fields[2], db.DEdge(*map(float, fields[3:7]))))
print(f"clock image: read {len(edges)} edges and {len(blocks)} outlines from {edge_file}")

# Put the tree's edges on one layer a depth, the register edges and leaf drivers on their own
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock")
outline_layer = layout.layer(1, 0)
register_layer = layout.layer(2, 0)
leaf_layer = layout.layer(3, 0)
max_depth = max(depth for depth, kind, edge in edges)
depth_layers = [layout.layer(10 + depth, 0) for depth in range(max_depth + 1)]
top.shapes(outline_layer).insert(die)
for box in blocks:
    top.shapes(outline_layer).insert(box)
leaf_drivers = set()
for depth, kind, edge in edges:
    if kind == "register":
        top.shapes(register_layer).insert(edge)
        leaf_drivers.add((edge.p1.x, edge.p1.y))
    else:
        top.shapes(depth_layers[depth]).insert(edge)
half = max(die.width(), die.height()) / 1000
for x, y in leaf_drivers:
    top.shapes(leaf_layer).insert(db.DBox(x - half, y - half, x + half, y + half))

# Colour the depths from violet at the root to red at the leaf drivers
def depth_colour(depth):
    red, green, blue = colorsys.hsv_to_rgb(0.75 * (1 - depth / max(1, max_depth)), 1.0, 0.75)
    return (int(255 * red) << 16) | (int(255 * green) << 8) | int(255 * blue)

# Draw the register edges first and the leaf drivers last
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
styles = [(register_layer, 0xc8c8c8, 0), (outline_layer, 0x606060, 1)]
styles += [(layer, depth_colour(depth), 0) for depth, layer in enumerate(depth_layers)]
styles += [(leaf_layer, 0x000000, 0)]
for layer, colour, pattern in styles:
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)

# Save about 1200 pixels on the long side
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
scale = 1200 / max(die.width(), die.height())
view.save_image(png_file, round(die.width() * scale), round(die.height() * scale))
print(f"clock image: wrote {png_file}, depth 0 to {max_depth}, {len(leaf_drivers)} leaf drivers")
