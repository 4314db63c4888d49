"""Make the listed threshold-voltage swaps on a routed database, in a plain database session.

Each line of the list reads: instance, its master now, its new master. The new master must have
the same size and the same pin names, and every wire on the swapped cells' nets must come out as
it went in; anything else stops the script with an error and no database is written. The session
loads no router, so no callback touches the wires.

    openroad -python -exit -no_init apply_vt_swap.py --db IN.odb --swaps LIST --out OUT.odb
"""
import argparse
import sys

import odb


def wire_ops(net):
    """The decoded wire of a net as a tuple of its operations and points, None without a wire."""
    wire = net.getWire()
    if wire is None:
        return None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    ops = []
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            ops.append((op, tuple(decoder.getPoint())))
        elif op == odb.dbWireDecoder.TECH_VIA:
            ops.append((op, decoder.getTechVia().getName()))
        elif op == odb.dbWireDecoder.VIA:
            ops.append((op, decoder.getVia().getName()))
        else:
            ops.append((op,))
    return tuple(ops)


def fail(message):
    print(f"apply_vt_swap: ERROR {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", required=True)
    parser.add_argument("--swaps", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    swaps = []
    with open(args.swaps) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3:
                fail(f"{args.swaps}:{number}: expected instance, old master, new master: {line.strip()!r}")
            swaps.append(fields)

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.db) is None:
        fail(f"cannot read {args.db}")
    block = db.getChip().getBlock()

    before = {}
    plan = []
    for name, old, new in swaps:
        inst = block.findInst(name)
        if inst is None:
            fail(f"no instance {name}")
        if inst.getMaster().getName() != old:
            fail(f"{name} is {inst.getMaster().getName()}, not {old}")
        old_master = inst.getMaster()
        new_master = db.findMaster(new)
        if new_master is None:
            fail(f"no master {new}")
        if (old_master.getWidth(), old_master.getHeight()) != (new_master.getWidth(), new_master.getHeight()):
            fail(f"{new} and {old} differ in size")
        old_pins = sorted(m.getName() for m in old_master.getMTerms())
        new_pins = sorted(m.getName() for m in new_master.getMTerms())
        if old_pins != new_pins:
            fail(f"{new} and {old} differ in pins: {new_pins} against {old_pins}")
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and not net.getSigType() in ("POWER", "GROUND"):
                before[net.getName()] = wire_ops(net)
        plan.append((inst, new_master))

    location = {inst.getName(): (inst.getLocation(), inst.getOrient()) for inst, _ in plan}
    for inst, new_master in plan:
        old = inst.getMaster().getName()
        if not inst.swapMaster(new_master):
            fail(f"swapMaster refused {inst.getName()} to {new_master.getName()}")
        print(f"apply_vt_swap: {inst.getName()} from {old} to {new_master.getName()}")

    for inst, _ in plan:
        if (inst.getLocation(), inst.getOrient()) != location[inst.getName()]:
            fail(f"{inst.getName()} moved in the swap")
    for name, ops in before.items():
        if ops is None:
            fail(f"net {name} of a swapped cell had no wire before the swap")
        if wire_ops(block.findNet(name)) != ops:
            fail(f"the wire of net {name} changed in the swap")
    print(f"apply_vt_swap: {len(plan)} cells swapped, the wires of their {len(before)} nets unchanged")

    if not odb.write_db(db, args.out):
        fail(f"cannot write {args.out}")
    print(f"apply_vt_swap: written {args.out}")


if __name__ == "__main__":
    main()
