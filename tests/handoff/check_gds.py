import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("lef")
parser.add_argument("tech_lef")
parser.add_argument("layer_map")
parser.add_argument("ports")
parser.add_argument("--empty", default="^$", help="cells that the kit ships empty, as a regular expression")
arguments = parser.parse_args()
problems = []

expected = [line.split()[0] for line in open(arguments.ports) if len(line.split()) == 3]
if not expected:
    sys.exit(f"no ports in {arguments.ports}")

layout = db.Layout()
layout.read(arguments.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["xpic"]:
    sys.exit(f"the GDS has the top cells {tops}, not xpic alone")
top = layout.cell("xpic")
units = layout.dbu

# every cell drawn, but those that the kit ships empty
empty = re.compile(arguments.empty)
cells = 0
for cell in layout.each_cell():
    cells += 1
    if (cell.is_ghost_cell() or cell.is_empty()) and not empty.search(cell.name):
        problems.append(f"cell {cell.name} is empty")
print(f"cells: {cells}")

# the abstract in GDS layers, for its outline and pin shapes
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [arguments.tech_lef]
options.lefdef_config.map_file = arguments.layer_map
options.lefdef_config.pin_property_name = 1
abstract = db.Layout()
abstract.read(arguments.lef, options)
macro = abstract.cell("xpic")
if macro is None:
    sys.exit("the LEF has no macro xpic")
if abs(abstract.dbu - units) > 1e-9:
    sys.exit(f"the GDS unit {units} differs from the LEF unit {abstract.dbu}")
outline = macro.bbox()
if not outline.contains(top.bbox().p1) or not outline.contains(top.bbox().p2):
    problems.append(f"the layout {top.bbox()} reaches beyond the outline {outline}")
print(f"layout {top.bbox().width() * units} x {top.bbox().height() * units} um, outline {outline.width() * units} x {outline.height() * units} um")

# each LEF pin drawn as a pin shape on its layer in the GDS, with its name
# as a label on that layer's text datatype
lef_pins = {}
for index in abstract.layer_indexes():
    info = abstract.get_info(index)
    if info.datatype != 2:
        continue
    for shape in macro.shapes(index).each():
        if shape.property(1) is not None:
            lef_pins.setdefault(shape.property(1), {}).setdefault(info.layer, db.Region()).insert(shape.polygon)

labels = {}
drawn = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 25:
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault((shape.text_string, info.layer), []).append(shape.text_pos)
    elif info.datatype == 2:
        drawn[info.layer] = db.Region(top.shapes(index))

for name in expected:
    if name not in lef_pins:
        problems.append(f"pin {name} is not in the LEF")
        continue
    for layer, region in lef_pins[name].items():
        uncovered = region - drawn.get(layer, db.Region())
        if not uncovered.is_empty():
            problems.append(f"pin {name} of the LEF is not drawn on {layer}/2 at {uncovered.bbox()}")
        inside = [point for point in labels.get((name, layer), []) if region.interacting(db.Region(db.Box(point, point).enlarged(1))).count()]
        if not inside:
            problems.append(f"pin {name} has no label on {layer}/25 inside its pin shape")
label_names = {name for name, layer in labels}
for name in label_names - set(expected):
    problems.append(f"label {name} is no port of the design")

fill = sum(top.shapes(index).size() for index in layout.layer_indexes() if layout.get_info(index).datatype == 22)
print(f"pins: {len(expected)} expected, {len(label_names)} labelled; {fill} fill shapes in the top cell")
for problem in problems:
    print(f"problem: {problem}")
print(f"gds: {len(problems)} problems" if problems else "gds: no problems")
sys.exit(1 if problems else 0)
