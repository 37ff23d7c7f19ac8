# Hand-off GDS against its LEF

import re
import sys

import klayout.db as db

gds_file, lef_file, cell_name = sys.argv[1:4]
outline_layer = db.LayerInfo(235, 0)
label_datatype = 2
failures = 0


def report(status, item, text):
    global failures
    print(f"{status:<7} {item:<8} {text}")
    if status == "FAIL":
        failures += 1


# Read the macro's outline and pins from the LEF
# A LEF that stops before END LIBRARY has lost pins or obstructions, so it counts as unreadable.
with open(lef_file) as handle:
    lef_text = handle.read()
macro = re.search(rf"^MACRO {re.escape(cell_name)}\s*$(.*?)^END {re.escape(cell_name)}\s*$", lef_text, re.M | re.S)
if not macro or not re.search(r"^END LIBRARY\s*$", lef_text, re.M):
    report("FAIL", "lef", f"{lef_file} holds no complete MACRO {cell_name} with END LIBRARY")
    sys.exit(1)
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", macro.group(1), re.M)
if not size:
    report("FAIL", "lef", f"MACRO {cell_name} in {lef_file} has no SIZE")
    sys.exit(1)
origin_x, origin_y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
lef_box = db.DBox(-origin_x, -origin_y, float(size.group(1)) - origin_x, float(size.group(2)) - origin_y)
lef_pins = set(re.findall(r"^\s*PIN\s+(\S+)\s*$", macro.group(1), re.M))
print(f"handoff_check: {lef_file}: {cell_name} {lef_box}, {len(lef_pins)} pins")

# Read the GDS
layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    report("FAIL", "gds", f"{gds_file} cannot be read: {error}")
    sys.exit(1)
top_names = [cell.name for cell in layout.top_cells()]
if top_names != [cell_name]:
    report("FAIL", "gds", f"{gds_file} has the top cells {top_names}, not {cell_name} alone")
    sys.exit(1)
top = layout.top_cell()
print(f"handoff_check: {gds_file}: {cell_name}, {layout.cells()} cells, database unit {layout.dbu} um")

# List the cells drawn elsewhere, such as abstract-only macros
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
print(f"handoff_check: cells without shapes: {' '.join(empty) if empty else 'none'}")

# Compare the die outline
# Only the top cell's own outline counts; the partitions inside the top carry theirs too.
layer = layout.find_layer(outline_layer)
outline = db.Region(top.shapes(layer)) if layer is not None else db.Region()
if outline.is_empty():
    report("FAIL", "outline", f"no outline on {outline_layer} in {cell_name}")
else:
    gds_box = outline.bbox().to_dtype(layout.dbu)
    tolerance = layout.dbu
    matches = all(abs(a - b) <= tolerance for a, b in zip(
        (gds_box.left, gds_box.bottom, gds_box.right, gds_box.top),
        (lef_box.left, lef_box.bottom, lef_box.right, lef_box.top)))
    if matches and outline.count() == 1:
        report("PASS", "outline", f"{gds_box} as in the LEF")
    else:
        report("FAIL", "outline", f"{gds_box} in {outline.count()} shapes, the LEF has {lef_box}")

# Compare the pin labels
labels = {}
for index in layout.layer_indexes():
    if layout.get_info(index).datatype != label_datatype:
        continue
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels[shape.text_string] = shape.dtext.position()
missing = sorted(lef_pins - labels.keys())
extra = sorted(labels.keys() - lef_pins)
outside = sorted(name for name, point in labels.items() if not lef_box.enlarged(layout.dbu, layout.dbu).contains(point))
if missing or extra or outside:
    for text, names in (("LEF pins without a label", missing), ("labels that the LEF lacks", extra),
                        ("labels outside the outline", outside)):
        if names:
            report("FAIL", "pins", f"{len(names)} {text}: {' '.join(names[:8])}{' ...' if len(names) > 8 else ''}")
else:
    report("PASS", "pins", f"{len(labels)} labels, one for each LEF pin")

sys.exit(1 if failures else 0)
