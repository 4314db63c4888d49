#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import gzip
import json
import os
import re
import sys

FLAVOURS = ("L", "R", "SL", "SRAM")
FLAVOUR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL_CELLS = ("FILLER*", "TAPCELL*", "DECAP*")
KEYWORDS = {
    "module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
    "tri", "wand", "wor", "parameter", "localparam", "defparam",
}


def fail(message):
    print(f"FAIL vt_share: {message}")
    sys.exit(1)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def kit_cells(flow_home):
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    names = set()
    try:
        files = sorted(os.listdir(lef_dir))
    except OSError as error:
        fail(f"cannot list the kit LEF files: {error}")
    for name in files:
        if name.startswith("asap7sc7p5t_") and name.endswith(".lef"):
            with open(os.path.join(lef_dir, name)) as lef:
                names.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
    if not names:
        fail(f"no standard cell in the LEF files of {lef_dir}")
    return names


# verilog netlist, flat or hierarchical
def verilog_cells(path, top):
    with open_text(path) as netlist:
        text = netlist.read()

    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    text = re.sub(r"\bendmodule\b", "endmodule;", text)

    instance = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(", re.S)
    modules = {}
    current = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = re.match(r"[\\\w$]+", statement)
        word = word.group(0) if word else ""
        if word == "module":
            name = re.match(r"module\s+(\\\S+|[\w$]+)", statement)
            if not name:
                fail(f"cannot read the module line: {statement[:80]}")
            current = name.group(1)
            modules[current] = collections.Counter()
            continue
        if word == "endmodule":
            current = None
            continue
        if current is None:
            fail(f"statement outside a module: {statement[:80]}")
        if word in KEYWORDS:
            continue
        match = instance.match(statement)
        if not match:
            fail(f"cannot read the statement: {statement[:80]}")
        modules[current][match.group(1)] += 1

    if not modules:
        fail(f"no module in {path}")

    if top is None:
        used = {cell for counts in modules.values() for cell in counts}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            fail(f"top module unclear ({', '.join(roots) or 'none'}), give --top")
        top = roots[0]
    if top not in modules:
        fail(f"module {top} not in {path}")

    flat = collections.Counter()

    def expand(name, multiplier, path_seen):
        if name in path_seen:
            fail(f"module {name} instantiates itself")
        for cell, count in modules[name].items():
            if cell in modules:
                expand(cell, multiplier * count, path_seen | {name})
            else:
                flat[cell] += multiplier * count

    expand(top, 1, frozenset())
    return flat


# def components
def def_cells(path):
    flat = collections.Counter()
    declared = None
    found = 0
    inside = False
    with open_text(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "COMPONENTS":
                    if len(words) < 2 or not words[1].isdigit():
                        fail(f"cannot read the line: {line.strip()}")
                    declared = int(words[1])
                    inside = True
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                inside = False
                break
            if words[0] == "-":
                if len(words) < 3:
                    fail(f"cannot read the component line: {line.strip()}")
                flat[words[2]] += 1
                found += 1
    if declared is None:
        fail(f"no COMPONENTS section in {path}")
    if inside:
        fail(f"COMPONENTS section of {path} does not end")
    if found != declared:
        fail(f"{found} components read, {declared} declared")
    return flat


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="Verilog netlist (.v) or DEF (.def), optionally gzipped")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--top", help="top module of a hierarchical netlist")
    parser.add_argument("--design-json", default=os.path.join(os.path.dirname(__file__), "..", "design.json"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()

    if not os.path.isfile(args.design):
        fail(f"{args.design} not found")
    try:
        with open(args.design_json) as design_json:
            macros = json.load(design_json)["macros"] or []
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the macro list from {args.design_json}: {error}")

    name = args.design[:-3] if args.design.endswith(".gz") else args.design
    if name.endswith(".def"):
        cells = def_cells(args.design)
    elif name.endswith(".v"):
        cells = verilog_cells(args.design, args.top)
    else:
        fail(f"{args.design} is neither .v nor .def")

    known = kit_cells(args.flow_home)
    counts = collections.Counter()
    excluded = collections.Counter()
    unknown = []
    for cell, count in sorted(cells.items()):
        if cell in macros:
            excluded["macro"] += count
            continue
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(\w+)", cell)
        if not match or match.group(2) not in FLAVOURS or cell not in known:
            unknown.append(cell)
            continue
        if any(fnmatch.fnmatchcase(match.group(1), pattern) for pattern in PHYSICAL_CELLS):
            excluded["fill, tap and decap"] += count
            continue
        counts[match.group(2)] += count

    if unknown:
        fail(f"cells not understood: {' '.join(unknown[:10])}")
    total = sum(counts.values())
    if total == 0:
        fail(f"no standard cell recognised in {args.design}")

    print(f"{args.design}")
    print(f"{'flavour':10} {'cells':>8} {'share':>8}")
    for flavour in FLAVOURS:
        print(f"{FLAVOUR_NAMES[flavour]:10} {counts[flavour]:8d} {100.0 * counts[flavour] / total:7.2f}%")
    print(f"{'total':10} {total:8d}")
    for kind, count in sorted(excluded.items()):
        print(f"excluded {kind}: {count}")

    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} vt_share: SLVT {counts['SL']} of {total} cells, {share:.2f}% against {args.limit:g}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
