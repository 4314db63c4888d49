import argparse
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import UTILIZATION, UTILIZATION_BAND, area, find_notch, l_core_area

# The routed core is held to 65% so that the two ECOs and their routing still find room.
END_CEILING = 65.0

PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL")


def load(path, lefs):
    if not path.is_file():
        raise SystemExit(f"FAIL utilization: missing {path}")
    db = odb.dbDatabase.create()
    if path.suffix == ".def":
        if not lefs:
            raise SystemExit(f"FAIL utilization: {path} is a DEF and needs --lef")
        for lef in lefs:
            if not lef.is_file():
                raise SystemExit(f"FAIL utilization: missing {lef}")
            odb.read_lef(db, str(lef))
        odb.read_def(db.getTech(), str(path))
    else:
        odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"FAIL utilization: no block in {path}")
    return chip.getBlock()


def measure(block):
    dbu = block.getDbUnitsPerMicron()
    notch = find_notch(block, block.getDieArea())
    if notch is None:
        return None
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += area(inst, dbu)
        elif master.getType() not in PHYSICAL:
            cells += area(inst, dbu)
    core = l_core_area(block, notch)
    return 100.0 * (cells + macros) / core, cells, macros, core


def judge(stage, path, lefs, passes, bar):
    figures = measure(load(path, lefs))
    if figures is None:
        print(f"FAIL utilization {stage}: {path} has no hard placement blockage at the northeast corner")
        return False
    share, cells, macros, core = figures
    passed = passes(share)
    print(f"{'PASS' if passed else 'FAIL'} utilization {stage} {share:.1f}% of the L core, {bar} "
          f"(cells {cells:.1f} um2, macros {macros:.1f} um2, core {core:.1f} um2, {path})")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", type=Path, help="floorplan or placed database")
    parser.add_argument("--end", type=Path, help="routed database")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="LEF files ahead of a DEF")
    arguments = parser.parse_args()
    if arguments.start is None and arguments.end is None:
        raise SystemExit("FAIL utilization: give --start, --end or both")

    passed = True
    if arguments.start is not None:
        passed &= judge("start", arguments.start, arguments.lef,
                        lambda share: abs(share - UTILIZATION) <= UTILIZATION_BAND,
                        f"target {UTILIZATION:g}% +/- {UTILIZATION_BAND:g}")
    if arguments.end is not None:
        passed &= judge("end", arguments.end, arguments.lef,
                        lambda share: share <= END_CEILING,
                        f"ceiling {END_CEILING:g}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
