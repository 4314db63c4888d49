#!/usr/bin/env python3
"""Power of a sign-off run by group of instances, from its power/instances.tsv and report.json."""
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# first match wins; names are the flow's and the project's scripts' own
GROUPS = [
    ("SRAM macros (estimate)", lambda name, cell: cell.startswith("fakeram")),
    ("clock gates", lambda name, cell: cell.startswith("ICG")),
    ("clock delay chains", lambda name, cell: re.match(r"(clock|macro)_delay_", name)),
    ("builder balancing buffers", lambda name, cell: name.startswith("delaybuf")),
    ("clock tree buffers", lambda name, cell: re.match(r"(clkbuf|clkload|clock_|net\d+_clock)", name)),
    ("registers and latches", lambda name, cell: re.match(r"(SDF|DFF|DLL|DHL)", cell)),
    ("hold buffers", lambda name, cell: re.match(r"(hold|sync_hold_)", name) or cell.startswith("HB")),
    ("tie, tap and fill", lambda name, cell: re.match(r"(TIE|TAP|FILL|DECAP)", cell)),
    ("combinational logic and repair buffers", lambda name, cell: True),
]

FLAVOURS = {"_L": "LVT", "_SL": "SLVT", "_R": "RVT"}


def flavour(cell):
    for suffix, name in FLAVOURS.items():
        if cell.endswith("_ASAP7_75t" + suffix):
            return name
    return "macro" if cell.startswith("fakeram") else "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", nargs="?", help="the sign-off output folder of one design, holding report.json and power/")
    parser.add_argument("--estimate", help="an instance table of scripts/power_estimate.tcl in place of a sign-off run; "
                        "its macros are taken at their Liberty power alone")
    args = parser.parse_args()
    if (args.run is None) == (args.estimate is None):
        sys.exit("FAIL power_breakdown: give either a sign-off run folder or --estimate TABLE")
    if args.estimate:
        table = Path(args.estimate)
        report = None
    else:
        run = Path(args.run)
        table = run / "power" / "instances.tsv"
        report = run / "report.json"
    for path in (table, report):
        if path is not None and not path.is_file():
            sys.exit(f"FAIL power_breakdown: missing {path}")
    figures = json.loads(report.read_text()).get("figures", {}) if report else None
    if figures is not None and "power_mw" not in figures:
        sys.exit(f"FAIL power_breakdown: no power_mw in {report}")

    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        sys.exit(f"FAIL power_breakdown: {table} has no header")
    power = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    leakage = defaultdict(lambda: [0.0, 0])
    total = 0.0
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"FAIL power_breakdown: {table} line {number} has {len(fields)} fields")
        name, cell = fields[:2]
        internal, switching, leak, whole = (float(value) * 1e3 for value in fields[2:])
        group = next(label for label, test in GROUPS if test(name, cell))
        entry = power[group]
        entry[0] += internal + switching
        entry[1] += leak
        entry[2] += whole
        entry[3] += 1
        leakage[flavour(cell)][0] += leak
        leakage[flavour(cell)][1] += 1
        total += whole

    if figures is None:
        figures = {"power_mw": total, "macro_power_mw": power["SRAM macros (estimate)"][2]}
    # power_mw adds the configured estimate for each macro to the instances' own power
    outside = figures["power_mw"] - figures["macro_power_mw"]
    cells = total - power["SRAM macros (estimate)"][2]
    if abs(cells - outside) > 0.01 * outside:
        sys.exit(f"FAIL power_breakdown: standard cells add to {cells:.3f} mW, the report gives {outside:.3f} mW outside the macros")
    print(f"{'group':40s} {'cells':>7s} {'dynamic mW':>11s} {'leakage mW':>11s} {'total mW':>9s} {'share':>6s}")
    print(f"{'(share: of the power outside the macros)':40s}")
    for label, _ in GROUPS:
        dynamic, leak, whole, count = power[label]
        share = f"{100 * whole / outside:5.1f}%" if not label.startswith("SRAM") else ""
        print(f"{label:40s} {count:7d} {dynamic:11.3f} {leak:11.4f} {whole:9.3f} {share:>6s}")
    print(f"{'all instances':40s} {sum(entry[3] for entry in power.values()):7d} {'':11s} {'':11s} {total:9.3f}")
    if report:
        print(f"{'power_mw (macro estimate added)':40s} {'':7s} {'':11s} {'':11s} {figures['power_mw']:9.3f}")
    print(f"{'outside the macros':40s} {'':7s} {'':11s} {'':11s} {outside:9.3f}")
    print()
    for name in ("LVT", "SLVT", "RVT", "other", "macro"):
        if name in leakage:
            leak, count = leakage[name]
            print(f"leakage {name:6s} {count:7d} cells {leak:8.4f} mW")
    leak_cells = sum(value[0] for key, value in leakage.items() if key != "macro")
    print(f"leakage of standard cells {leak_cells:.4f} mW, {100 * leak_cells / outside:.2f}% of the power outside the macros")
    print()
    for key in sorted(figures) if report else []:
        if key.endswith("power_mw"):
            print(f"report {key} {figures[key]}")


if __name__ == "__main__":
    main()
