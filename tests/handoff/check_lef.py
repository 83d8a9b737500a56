import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("tech_lef")
parser.add_argument("ports")
parser.add_argument("--signal-layers", required=True, help="layers that signal pins may use")
parser.add_argument("--supply-layer", required=True, help="layer of the supply pins")
parser.add_argument("--free-layers", required=True, help="layers left to the chip")
parser.add_argument("--margin", type=float, default=2.0, help="largest gap, um, between a pin and an obstruction")
arguments = parser.parse_args()
signal_layers = arguments.signal_layers.split(",")
supply_layer = arguments.supply_layer
free_layers = arguments.free_layers.split(",")
problems = []

expected = {}
for line in open(arguments.ports):
    words = line.split()
    if len(words) == 3:
        expected[words[0]] = (words[1], words[2])
if not expected:
    sys.exit(f"no ports in {arguments.ports}")

# geometry as KLayout reads it, with the pin name on every pin shape
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [arguments.tech_lef]
options.lefdef_config.pin_property_name = 1
layout = db.Layout()
layout.read(arguments.lef, options)
cells = [cell.name for cell in layout.each_cell()]
if cells != ["xpic"]:
    sys.exit(f"the LEF holds the macros {cells}, not xpic alone")
macro = layout.cell("xpic")
outlines = [index for index in layout.layer_indexes() if layout.get_info(index).name == "OUTLINE"]
if len(outlines) != 1:
    sys.exit("the LEF has no outline")
outline = macro.bbox_per_layer(outlines[0])
units = layout.dbu
print(f"outline {outline.width() * units} x {outline.height() * units} um")

pins = {}
obstructions = {}
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    layer, _, purpose = name.partition(".")
    for shape in macro.shapes(index).each():
        if purpose == "PIN":
            pins.setdefault(shape.property(1), {}).setdefault(layer, db.Region()).insert(shape.polygon)
        elif purpose == "OBS":
            obstructions.setdefault(layer, db.Region()).insert(shape.polygon)
        elif purpose != "LABEL" and name != "OUTLINE":
            problems.append(f"shape on {name}, which is neither pin nor obstruction")

# direction and use, which KLayout keeps no record of, from the PIN statements
declared = {}
pin = None
for line in open(arguments.lef):
    words = line.replace(";", " ").split()
    if words[:1] == ["PIN"]:
        pin = words[1]
        declared[pin] = {}
    elif pin and words[:1] in (["DIRECTION"], ["USE"]):
        declared[pin][words[0]] = words[1].lower()
    elif pin and words == ["END", pin]:
        pin = None

for name, (direction, use) in expected.items():
    if name not in pins:
        problems.append(f"pin {name} is missing")
        continue
    if declared.get(name, {}).get("DIRECTION") != direction:
        problems.append(f"pin {name} is {declared.get(name, {}).get('DIRECTION')}, not {direction}")
    if declared.get(name, {}).get("USE") != use:
        problems.append(f"pin {name} has the use {declared.get(name, {}).get('USE')}, not {use}")
    layers = set(pins[name])
    if use == "signal":
        if not layers <= set(signal_layers):
            problems.append(f"signal pin {name} is on {sorted(layers)}")
        for layer, region in pins[name].items():
            for box in region.each():
                box = box.bbox()
                if not (box.left == outline.left or box.right == outline.right
                        or box.bottom == outline.bottom or box.top == outline.top):
                    problems.append(f"signal pin {name} does not reach an edge of the outline on {layer}")
    elif layers != {supply_layer}:
        problems.append(f"supply pin {name} is on {sorted(layers)}, not {supply_layer}")
for name in pins:
    if name not in expected:
        problems.append(f"pin {name} is not a port of the design")

# obstructions: every routing layer up to the supply layer is covered, less
# a margin around its pins, and nothing is left on the chip's layers
margin = int(round(arguments.margin / units))
for layer in signal_layers + [supply_layer]:
    pinned = db.Region()
    for shapes in pins.values():
        pinned += shapes.get(layer, db.Region())
    blocked = obstructions.get(layer, db.Region())
    uncovered = db.Region(outline) - blocked - pinned.sized(margin)
    if not uncovered.is_empty():
        problems.append(f"{layer} is not obstructed at {uncovered.bbox()}, {uncovered.area() * units * units:.1f} um2")
    if not (blocked & pinned).is_empty():
        problems.append(f"an obstruction on {layer} covers a pin at {(blocked & pinned).bbox()}")
    print(f"{layer}: {blocked.count()} obstructions, {pinned.count()} pin shapes")
for layer in free_layers:
    if layer in obstructions or any(layer in shapes for shapes in pins.values()):
        problems.append(f"{layer}, which is left to the chip, has shapes")

print(f"pins: {len(pins)} read, {len(expected)} expected")
for problem in problems:
    print(f"problem: {problem}")
print(f"lef: {len(problems)} problems" if problems else "lef: no problems")
sys.exit(1 if problems else 0)
