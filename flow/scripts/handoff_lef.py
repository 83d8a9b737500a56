import os
import re
import sys

import odb

# The abstract is written here rather than by write_abstract_lef, which
# obstructs only the core area and covers the TopMetal1 supply pins with an
# obstruction of the whole layer.

database = odb.dbDatabase.create()
odb.read_db(database, os.path.join(os.environ["RESULTS_DIR"], os.environ["XPIC_STAGE"] + ".odb"))
block = database.getChip().getBlock()
tech = database.getTech()
units = block.getDefUnits()
die = block.getDieArea()
outline = (die.xMin(), die.yMin(), die.xMax(), die.yMax())


def microns(value):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def sweep(area, holes):
    """Rectangles that cover area less the holes, in slabs along x."""
    left, bottom, right, top = area
    edges = sorted({left, right} | {hole[0] for hole in holes} | {hole[2] for hole in holes})
    found = []
    started = {}
    for start, end in zip(edges, edges[1:]):
        free = []
        y = bottom
        for low, high in sorted((hole[1], hole[3]) for hole in holes if hole[0] <= start and hole[2] >= end):
            if low > y:
                free.append((y, low))
            y = max(y, high)
        if y < top:
            free.append((y, top))
        for span in [span for span in started if span not in free]:
            found.append((started.pop(span), span[0], start, span[1]))
        for span in free:
            started.setdefault(span, start)
    for span, start in started.items():
        found.append((start, span[0], right, span[1]))
    return found


def subtract(area, holes):
    """The shorter of the slabs along x and along y."""
    left, bottom, right, top = area
    holes = [(max(a, left), max(b, bottom), min(c, right), min(d, top)) for a, b, c, d in holes]
    holes = [hole for hole in holes if hole[0] < hole[2] and hole[1] < hole[3]]
    along_x = sweep(area, holes)
    along_y = [(b, a, d, c) for a, b, c, d in sweep((bottom, left, top, right), [(b, a, d, c) for a, b, c, d in holes])]
    return sorted(min(along_x, along_y, key=len), key=lambda rect: (rect[1], rect[0]))


# pins and their shapes
pins = []
shapes = {}
for bterm in sorted(block.getBTerms(), key=lambda bterm: natural(bterm.getName())):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        sys.exit(f"handoff: pin {bterm.getName()} has no shape in {os.environ['XPIC_STAGE']}")
    for box in boxes:
        shapes.setdefault(box.getTechLayer().getName(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    pins.append((bterm, boxes))

# every routing layer up to the supply pins' layer is obstructed, less a
# spacing around each pin; the layers above are left to the chip
supply_levels = [box.getTechLayer().getRoutingLevel() for bterm, boxes in pins
                 if bterm.getSigType() in ("POWER", "GROUND") for box in boxes]
if not supply_levels:
    sys.exit("handoff: no supply pins")
obstructed = [layer for layer in tech.getLayers()
              if layer.getType() == "ROUTING" and 0 < layer.getRoutingLevel() <= max(supply_levels)]

lines = [
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    "",
    f"MACRO {block.getName()}",
    "  CLASS BLOCK ;",
    "  ORIGIN 0 0 ;",
    f"  FOREIGN {block.getName()} 0 0 ;",
    f"  SIZE {microns(outline[2] - outline[0])} BY {microns(outline[3] - outline[1])} ;",
    "  SYMMETRY X Y ;",
]

for bterm, boxes in pins:
    name = bterm.getName()
    use = {"POWER": "POWER", "GROUND": "GROUND", "CLOCK": "CLOCK"}.get(bterm.getSigType(), "SIGNAL")
    lines += [f"  PIN {name}", f"    DIRECTION {bterm.getIoType()} ;", f"    USE {use} ;"]

    # antenna figures of the cells on the pin's net, for the chip's antenna check
    if use == "SIGNAL" and bterm.getNet() is not None:
        gate = 0.0
        diffusion = 0.0
        for iterm in bterm.getNet().getITerms():
            mterm = iterm.getMTerm()
            model = mterm.getDefaultAntennaModel()
            if model is not None:
                gate += sum(area for area, layer in model.getGateArea())
            diffusion += sum(area for area, layer in mterm.getDiffArea())
        if diffusion > 0:
            lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
        if gate > 0:
            lines.append(f"    ANTENNAGATEAREA {gate:.4f} ;")

    lines.append("    PORT")
    for layer in sorted({box.getTechLayer().getName() for box in boxes}):
        lines.append(f"      LAYER {layer} ;")
        for box in boxes:
            if box.getTechLayer().getName() == layer:
                lines.append(f"        RECT {microns(box.xMin())} {microns(box.yMin())} {microns(box.xMax())} {microns(box.yMax())} ;")
    lines += ["    END", f"  END {name}"]

lines.append("  OBS")
for layer in obstructed:
    space = layer.getSpacing()
    holes = [(a - space, b - space, c + space, d + space) for a, b, c, d in shapes.get(layer.getName(), [])]
    lines.append(f"    LAYER {layer.getName()} ;")
    for a, b, c, d in subtract(outline, holes):
        lines.append(f"      RECT {microns(a)} {microns(b)} {microns(c)} {microns(d)} ;")
lines += ["  END", f"END {block.getName()}", "", "END LIBRARY", ""]

target = os.path.join(os.environ["XPIC_HANDOFF"], block.getName() + ".lef")
with open(target, "w") as lef:
    lef.write("\n".join(lines))
print(f"handoff: {target}, {len(pins)} pins, obstructions on {', '.join(layer.getName() for layer in obstructed)}")
