import argparse
import re
import sys
from pathlib import Path

import odb

ASPECT = 1.2
NOTCH_WIDTH = 0.40
NOTCH_HEIGHT = 0.45
UTILIZATION = 46.0
UTILIZATION_BAND = 1.0
TIER_HEIGHT = 84.0
ROW_HEIGHT = 0.27
CHANNELS = {"A": (12.0, 12.0), "B": (12.0, 12.0), "C": (8.0, 22.0)}
CHAINS = 16
TOP_SIGNAL_LAYER = "M7"

# table, master, unit in the instance name; then west to east: orientation, upper, lower
TABLES = [
    ("key_bank", "fakeram_256x128", "key_lookup"),
    ("context", "fakeram_256x128", "context"),
    ("address", "fakeram_256x128", "address_table"),
    ("statistics", "fakeram7_256x256", "stats"),
]
COLUMNS = [
    ("MY", "context,0", "key_bank,0"),
    ("R0", "context,1", "key_bank,1"),
    ("MY", "context,2", "address,0"),
    ("R0", "context,3", None),
    ("MY", "statistics,0", "statistics,1"),
    ("R0", "statistics,2", "statistics,3"),
]


class Report:
    def __init__(self):
        self.misses = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.misses += 1


def load(path):
    if not path.is_file():
        raise SystemExit(f"FAIL missing database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db.getChip().getBlock()


def wire_points(net):
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layer = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            yield layer, point[0], point[1]


def overlaps(box, x1, y1, x2, y2):
    return box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1


def read_config(path):
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_pin_order(path):
    sides = {}
    order = []
    edge = None
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        header = re.match(r"^(\w+)\s+\S+\s+\S+\s+[\d.]+\s+[\d.]+$", line)
        if header:
            edge = header.group(1)
            order.append((edge, []))
            continue
        bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", line)
        names = [f"{bus.group(1)}[{bit}]" for bit in range(int(bus.group(2)), int(bus.group(3)) + 1)] if bus else [line]
        for name in names:
            sides[name] = edge
            order[-1][1].append(name)
    return sides, order


def find_notch(block, die):
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if not blockage.isSoft() and box.xMax() == die.xMax() and box.yMax() == die.yMax():
            return box
    return None


def l_core_area(block, notch):
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    box = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin())
    cut = max(0, core.xMax() - notch.xMin()) * max(0, core.yMax() - notch.yMin())
    return (box - cut) / dbu / dbu


def area(inst, dbu):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


def check_outline(report, block, notch):
    die = block.getDieArea()
    width, height = die.dx(), die.dy()
    report.item("outline", abs(width / height - ASPECT) < 0.01 * ASPECT,
                f"die {width / 1000:.3f} x {height / 1000:.3f} um, ratio {width / height:.3f}")
    if notch is None:
        report.item("notch", False, "no hard placement blockage at the northeast corner")
        return False
    share_x = notch.getDX() / width
    share_y = notch.getDY() / height
    report.item("notch", abs(share_x - NOTCH_WIDTH) < 0.01 and abs(share_y - NOTCH_HEIGHT) < 0.01,
                f"{share_x:.3f} of the width by {share_y:.3f} of the height")
    return True


def check_utilization(report, start, notch):
    dbu = start.getDbUnitsPerMicron()
    used = sum(area(inst, dbu) for inst in start.getInsts())
    share = 100.0 * used / l_core_area(start, notch)
    report.item("utilization", abs(share - UTILIZATION) <= UTILIZATION_BAND,
                f"{share:.2f}% of the L-shaped core at the start (cells and macros {used:.0f} um2)")


def check_notch_empty(report, block, notch):
    x1, y1, x2, y2 = notch.xMin(), notch.yMin(), notch.xMax(), notch.yMax()
    inside = [inst.getName() for inst in block.getInsts() if inst.isPlaced() and overlaps(inst.getBBox(), x1, y1, x2, y2)]
    report.item("notch instances", not inside, f"{len(inside)} inside {inside[:3]}")
    rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), x1, y1, x2, y2)]
    report.item("notch rows", not rows, f"{len(rows)} inside")
    straps = 0
    wires = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                straps += sum(1 for box in swire.getWires() if overlaps(box, x1, y1, x2, y2))
        elif net.getWire() is not None:
            wires += sum(1 for _, x, y in wire_points(net) if x1 < x < x2 and y1 < y < y2)
    report.item("notch straps", straps == 0, f"{straps} supply shapes inside")
    report.item("notch routing", wires == 0, f"{wires} signal shapes inside")
    pins = [bterm.getName() for bterm in block.getBTerms() for pin in bterm.getBPins()
            for box in pin.getBoxes() if box.xMax() > x1 and box.yMax() > y1]
    report.item("notch pins", not pins, f"{len(pins)} on the notch edges {pins[:3]}")
    routing = {layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"}
    held = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
            if obstruction.getBBox().xMin() <= x1 and obstruction.getBBox().yMin() <= y1
            and obstruction.getBBox().xMax() >= x2 and obstruction.getBBox().yMax() >= y2}
    report.item("notch obstructions", routing <= held, f"open on {sorted(routing - held)}")


def classify(macros):
    found = {}
    for inst in macros:
        name = inst.getName()
        for table, master, unit in TABLES:
            at = name.find(unit)
            if inst.getMaster().getName() == master and at >= 0:
                number = re.search(r"(\d+)", name[at + len(unit):])
                found[f"{table},{number.group(1) if number else 0}"] = inst
                break
        else:
            found[f"unknown {name}"] = inst
    return found


def pin_side(inst):
    box = inst.getBBox()
    middle = (box.xMin() + box.xMax()) / 2
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        shape = iterm.getBBox()
        xs.append((shape.xMin() + shape.xMax()) / 2)
    if not xs:
        return None
    if all(x < middle for x in xs):
        return "west"
    if all(x > middle for x in xs):
        return "east"
    return "both"


def check_macros(report, block, notch, settings):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    found = classify(macros)
    expected = {slot for _, upper, lower in COLUMNS for slot in (upper, lower) if slot}
    report.item("macros found", set(found) == expected,
                f"{len(macros)} macros, missing {sorted(expected - set(found))}, unplaced by rule {sorted(set(found) - expected)}")
    if set(found) != expected:
        return
    upper_top = core.yMax()
    tolerance = round(ROW_HEIGHT * dbu)
    rights = []
    lefts = []
    for column, (orient, upper, lower) in enumerate(COLUMNS, start=1):
        facing = "east" if orient == "MY" else "west"
        for slot, tier in ((upper, 1), (lower, 2)):
            if not slot:
                continue
            inst = found[slot]
            box = inst.getBBox()
            top = upper_top - (tier - 1) * TIER_HEIGHT * dbu
            placed = (inst.getOrient() == orient and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
                      and abs(box.yMax() - top) <= tolerance * (2 * tier - 1)
                      and (box.xMin() - core.xMin()) % round(0.054 * dbu) == 0
                      and (box.yMin() - core.yMin()) % round(ROW_HEIGHT * dbu) == 0
                      and box.xMax() <= notch.xMin())
            side = pin_side(inst)
            report.item(f"macro {slot}", placed and side == facing,
                        f"{inst.getName()} column {column} tier {tier} {inst.getOrient()} at "
                        f"({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}), pins {side}")
            halo = inst.getHalo()
            report.item(f"keep-out {slot}", halo is not None and min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) > 0,
                        "instance halo" if halo is not None else "no halo")
        column_box = found[upper].getBBox()
        lefts.append(column_box.xMin())
        rights.append(column_box.xMax())
    for name, (west, east) in zip("ABC", ((0, 1), (2, 3), (4, 5))):
        width = (lefts[east] - rights[west]) / dbu
        least, most = CHANNELS[name]
        report.item(f"channel {name}", least - 0.06 <= width <= most + 0.06, f"{width:.3f} um")
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    crowded = 0
    for inst in macros:
        box = inst.getBBox()
        x1 = box.xMin() - round(halo_x * dbu) + 1
        x2 = box.xMax() + round(halo_x * dbu) - 1
        y1 = box.yMin() - round(halo_y * dbu) + 1
        y2 = box.yMax() + round(halo_y * dbu) - 1
        crowded += sum(1 for row in block.getRows() if overlaps(row.getBBox(), x1, y1, x2, y2))
    report.item("keep-out rows", halo_x > 0 and halo_y > 0 and crowded == 0,
                f"rows cut {halo_x} by {halo_y} um around the macros, {crowded} rows inside")


def check_pins(report, block, notch, pin_order):
    sides, order = pin_order
    die = block.getDieArea()
    wrong = []
    placed = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins:
            wrong.append(f"{name} unplaced")
            continue
        box = pins[0].getBoxes()[0]
        if box.xMin() == die.xMin():
            side, position = "west", box.yMin()
        elif box.xMax() == die.xMax():
            side, position = "east", box.yMin()
        elif box.yMin() == die.yMin():
            side, position = "south", box.xMin()
        else:
            side, position = "north", box.xMin()
        if side in ("west", "east") and box.yMax() > notch.yMin():
            side = f"{side} beside the notch"
        placed[name] = position
        if sides.get(name) != side or side not in ("west", "east", "south"):
            wrong.append(f"{name} on {side}, listed {sides.get(name)}")
    missing = sorted(set(sides) - set(placed))
    report.item("pin sides", not wrong and not missing, f"{len(placed)} pins, {len(wrong)} misplaced {wrong[:3]}, "
                f"{len(missing)} listed but absent {missing[:3]}")
    reversed_pairs = 0
    for _, names in order:
        positions = [placed[name] for name in names if name in placed]
        reversed_pairs += sum(1 for first, second in zip(positions, positions[1:]) if second <= first)
    report.item("pin order", reversed_pairs == 0, f"{reversed_pairs} pins out of the listed order")


def check_layers(report, block, settings):
    tech = block.getTech()
    top = settings.get("MAX_ROUTING_LAYER")
    report.item("routing layers", top == TOP_SIGNAL_LAYER, f"MAX_ROUTING_LAYER {top}")
    limit = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    high = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            high += sum(1 for box in pin.getBoxes() if box.getTechLayer().getRoutingLevel() > limit)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        if any(layer is not None and layer.getRoutingLevel() > limit for layer, _, _ in wire_points(net)):
            high += 1
    report.item("signal layers", high == 0, f"{high} signal pins or nets above {TOP_SIGNAL_LAYER}")


def source(net):
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1 or inst.getMaster().isSequential():
            return inst
        net = inputs[0].getNet()
    return None


SYNCHRONIZER = re.compile(r"(^|\.)u_\w*sync\.")


def check_scan(report, block):
    flops = [inst for inst in block.getInsts() if re.match(r"^(DFF|SDF)", inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops
             if inst.getMaster().getName().startswith("DFF") and not inst.getMaster().getName().startswith("DFFASRHQN")]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDFH")]
    report.item("scan flops", not plain and scan, f"{len(scan)} scan flops, {len(plain)} plain {plain[:3]}")
    open_pins = [f"{inst.getName()}/{pin}" for inst in scan for pin in ("CLK", "D", "SE", "SI", "QN")
                 if inst.findITerm(pin).getNet() is None]
    wrong_enable = [inst.getName() for inst in scan if source(inst.findITerm("SE").getNet()) != "scan_en"]
    report.item("scan pins", not open_pins and not wrong_enable,
                f"{len(open_pins)} unconnected {open_pins[:3]}, {len(wrong_enable)} SE off scan_en {wrong_enable[:3]}")
    looped = 0
    for inst in scan:
        origin = source(inst.findITerm("SI").getNet())
        if origin is not None and not isinstance(origin, str) and origin.getName() == inst.getName():
            looped += 1
    if looped == len(scan):
        print(f"NOTE chains: not stitched yet, each of the {looped} scan flops shifts into itself")
        return
    reached = set()
    chains = 0
    lengths = []
    for index in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm else None
        length = 0
        while net is not None:
            if any(term.getName() == f"scan_out[{index}]" for term in net.getBTerms()):
                chains += length > 0
                lengths.append(length)
                break
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()
                     and iterm.getMTerm().getName() in ("SI", "A", "D")
                     and iterm.getInst().getName() not in reached]
            scan_loads = [iterm for iterm in loads if iterm.getMTerm().getName() == "SI"]
            step = (scan_loads or loads)[:1]
            if not step:
                break
            inst = step[0].getInst()
            reached.add(inst.getName())
            length += inst.getMaster().getName().startswith("SDFH")
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
            net = outputs[0].getNet() if outputs else None
    reached = {name for name in reached if block.findInst(name).getMaster().getName().startswith("SDFH")}

    # synchronizer flops stay out of the chains, so that no chain passes through a first stage
    off_chain = [inst.getName() for inst in scan if inst.getName() not in reached]
    stray = [name for name in off_chain if not SYNCHRONIZER.search(name)]
    report.item("chains", chains == CHAINS and not stray,
                f"{chains} chains from scan_in to scan_out, {len(reached)} of {len(scan)} scan flops on them, "
                f"{len(off_chain) - len(stray)} synchronizer flops off the chains, others off {stray[:3]}")
    balanced = len(lengths) == CHAINS and min(lengths) > 0 and max(lengths) <= 1.1 * min(lengths)
    report.item("chain balance", balanced, f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, type=Path)
    parser.add_argument("--pin-order", required=True, type=Path)
    parser.add_argument("--config", required=True, type=Path)
    parser.add_argument("--stage", default="3_place.odb")
    arguments = parser.parse_args()

    settings = read_config(arguments.config)
    pin_order = read_pin_order(arguments.pin_order)
    start = load(arguments.results / "2_1_floorplan.odb")
    block = load(arguments.results / arguments.stage)
    report = Report()

    notch = find_notch(block, block.getDieArea())
    if check_outline(report, block, notch):
        check_utilization(report, start, find_notch(start, start.getDieArea()) or notch)
        check_notch_empty(report, block, notch)
        check_macros(report, block, notch, settings)
        check_pins(report, block, notch, pin_order)
    check_layers(report, block, settings)
    check_scan(report, block)

    print(f"floorplan check: {report.misses} missed")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
