import argparse
import collections
import re

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=700)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = args.width / die.dx()
height = round(die.dy() * scale)
LEGEND_HEIGHT = 40
CORE_TRUNK = "#e00000"
CORE_BRANCH = "#ff9a3c"
CONTROL = "#1060ff"
MACRO = "#2b2b3a"
CELLS = "#a0a0a0"


def point(x, y):
    return f"{round((x - die.xMin()) * scale, 2)},{round((die.yMax() - y) * scale, 2)}"


def rectangle(box):
    return f"rectangle {point(box.xMin(), box.yMax())} {point(box.xMax(), box.yMin())}"


# The picture is written in ImageMagick's own drawing language, since its SVG reader ignores the
# stroke of lines. A colour is quoted there, because "#" starts a comment.
draw = [f"viewbox 0 0 {args.width} {height + LEGEND_HEIGHT}", "stroke none", "fill white",
        f"rectangle 0,0 {args.width},{height + LEGEND_HEIGHT}"]

# rows
draw.append("fill '#ececec'")
for row in block.getRows():
    draw.append(rectangle(row.getBBox()))

# placed cells, as their share of the area of each bin
BIN = 2 * block.getDbUnitsPerMicron()
area = collections.Counter()
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        macros.append(inst)
    elif master.isCore() and not master.isFiller() and master.getType() != "CORE_WELLTAP":
        area[(box.xMin() + box.getDX() // 2) // BIN, (box.yMin() + box.getDY() // 2) // BIN] += box.getDX() * box.getDY()
for (column, row), used in area.items():
    level = round(236 - 140 * min(1.0, used / BIN**2))
    draw.append(f"fill rgb({level},{level},{level})")
    draw.append(rectangle(odb.Rect(column * BIN, row * BIN, (column + 1) * BIN, (row + 1) * BIN)))

# notch: the blockage at the die's upper right corner, hatched
notch = None
for blockage in block.getBlockages():
    box = blockage.getBBox()
    if box.xMax() == die.xMax() and box.yMax() == die.yMax():
        notch = box
if notch:
    draw += ["fill white", rectangle(notch), "fill none", "stroke '#b8b8b8'", "stroke-width 0.8"]
    step = round(8 / scale)
    for offset in range(step, notch.getDX() + notch.getDY(), step):
        start = min(offset, notch.getDY())
        end = min(offset, notch.getDX())
        draw.append(f"line {point(notch.xMin() + offset - start, notch.yMin() + start)} "
                    f"{point(notch.xMin() + end, notch.yMin() + offset - end)}")
    draw += ["stroke none", "fill '#404040'", "font DejaVu-Sans", "font-size 18", "text-anchor middle",
             f"text {point(notch.xMin() + notch.getDX() / 2, notch.yMin() + notch.getDY() / 2)} 'notch'"]

# outline, L-shaped when there is a notch
corner_x, corner_y = (notch.xMin(), notch.yMin()) if notch else (die.xMax(), die.yMax())
corners = [(die.xMin(), die.yMin()), (die.xMax(), die.yMin()), (die.xMax(), corner_y), (corner_x, corner_y),
           (corner_x, die.yMax()), (die.xMin(), die.yMax())]
draw += ["fill none", "stroke black", "stroke-width 1.5", "polygon " + " ".join(point(*corner) for corner in corners)]

# macros, with a light edge where two of them abut
draw += [f"fill '{MACRO}'", "stroke white", "stroke-width 1"]
draw += [rectangle(inst.getBBox()) for inst in macros]

# Clock nets are grouped by the port that they come from. In the core domain, the nets above the
# clock gates and leaf buffers form the trunk.
groups = {}
for port in ("clk_core", "clk_ctrl"):
    pending = [(block.findBTerm(port).getNet(), True)]
    while pending:
        net, trunk = pending.pop()
        if net.getName() in groups:
            continue
        groups[net.getName()] = "control" if port == "clk_ctrl" else "trunk" if trunk else "branch"
        for load in net.getITerms():
            if not load.isInputSignal():
                continue
            inst = load.getInst()
            gate = inst.getMaster().getName().startswith("ICG") or inst.getName().startswith("clock_leaf_")
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() and output.getNet().getSigType() == "CLOCK":
                    pending.append((output.getNet(), trunk and not gate))

# routed wires, or a straight line from the driver to each load before routing
lines = collections.defaultdict(list)
for name, group in groups.items():
    net = block.findNet(name)
    if net.getWire():
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        segment = odb.dbWirePathShape()
        paths.begin(net.getWire())
        while paths.getNextPath(path):
            while paths.getNextShape(segment):
                shape = segment.shape
                if shape.isVia():
                    continue
                if shape.getDX() > shape.getDY():
                    middle = (shape.yMin() + shape.yMax()) // 2
                    lines[group].append(f"line {point(shape.xMin(), middle)} {point(shape.xMax(), middle)}")
                else:
                    middle = (shape.xMin() + shape.xMax()) // 2
                    lines[group].append(f"line {point(middle, shape.yMin())} {point(middle, shape.yMax())}")
        continue
    pins = [(term.isOutputSignal(), term.getAvgXY()[1:]) for term in net.getITerms()]
    pins += [(True, term.getFirstPinLocation()[1:]) for term in net.getBTerms()]
    sources = [location for output, location in pins if output]
    for output, location in pins:
        if sources and not output:
            lines[group].append(f"line {point(*sources[0])} {point(*location)}")
draw.append("fill none")
for group, color, width in (("branch", CORE_BRANCH, 0.6), ("trunk", CORE_TRUNK, 1.6), ("control", CONTROL, 1)):
    draw += [f"stroke '{color}'", f"stroke-width {width}"] + lines[group]

# macro labels, along the long side, each on a patch of the macro's colour that hides the wires
LABELS = {"u_context": "context", "u_key_lookup": "key", "u_address_table": "addresses", "u_stats": "statistics"}
draw += ["stroke none", "font DejaVu-Sans", "font-size 14", "text-anchor middle"]
for inst in macros:
    name = inst.getName().replace("\\", "")
    unit = name.split(".")[0]
    index = re.search(r"\[(\d+)\]", name)
    label = LABELS.get(unit, unit) + (f" {index.group(1)}" if index else "")
    box = inst.getBBox()
    draw += ["push graphic-context", f"translate {point(box.xMin() + box.getDX() / 2, box.yMin() + box.getDY() / 2)}",
             "rotate -90", f"fill '{MACRO}'", f"rectangle {-4.5 * len(label) - 4},-9 {4.5 * len(label) + 4},9",
             "fill white", f"text 0,5 '{label}'", "pop graphic-context"]

# legend
draw += ["font-size 13", "text-anchor start"]
left = 8
for color, words in ((CELLS, "cells"), (MACRO, "SRAM macros"), (CORE_TRUNK, "core clock trunk"),
                     (CORE_BRANCH, "core clock branches"), (CONTROL, "control clock")):
    draw += [f"fill '{color}'", f"rectangle {left},{height + 14} {left + 14},{height + 28}",
             "fill black", f"text {left + 19},{height + 26} '{words}'"]
    left += 30 + 8 * len(words)

with open(args.out, "w") as out:
    out.write("\n".join(draw) + "\n")
