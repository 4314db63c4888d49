#!/usr/bin/env python3
"""Put estimated parasitics of a few nets in place of an extraction's.

usage: merge_spef.py --base EXTRACTED.spef --estimate ESTIMATED.spef --nets NETS.txt --out MERGED.spef

The repair stage's clock session makes nets on a routed database (split clock leaves, delay
stages ahead of macro clock gates) and changes the pins of others. The extraction that the stage
reads has no parasitics for the new nets and the old ones for the changed nets. This script
copies the extraction, drops the D_NET of every net named in NETS.txt, and appends the estimate's
D_NET of that net, with the estimate's name map resolved and its values scaled to the
extraction's units.

It stops with an error on a line it cannot parse, on a net of the list that the estimate lacks,
and on files whose dividers, delimiters or bus characters differ. With an empty list the output
is a copy of the extraction and no estimate is read.
"""
import argparse
import re
import sys

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")


class SpefError(Exception):
    pass


def plain(name):
    """A SPEF identifier as the database spells it."""
    return name.replace("\\", "")


def read_header(lines, path):
    header = {}
    for number, line in enumerate(lines):
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("*NAME_MAP", "*PORTS", "*D_NET", "*POWER_NETS", "*GROUND_NETS"):
            return header, number
        if fields[0] in HEADER_KEYS:
            header[fields[0]] = "".join(fields[1:])
        elif fields[0] in ("*C_UNIT", "*R_UNIT"):
            if len(fields) != 3 or fields[2].upper() not in UNITS:
                raise SpefError(f"{path}:{number + 1}: unit not understood: {line.strip()}")
            header[fields[0]] = float(fields[1]) * UNITS[fields[2].upper()]
    raise SpefError(f"{path}: no name map, ports or nets after the header")


def read_name_map(lines, start, path):
    names = {}
    number = start
    while number < len(lines):
        fields = lines[number].split()
        if fields and fields[0] == "*NAME_MAP":
            number += 1
            while number < len(lines):
                fields = lines[number].split()
                if not fields:
                    number += 1
                    continue
                if not re.fullmatch(r"\*\d+", fields[0]):
                    break
                if len(fields) != 2:
                    raise SpefError(f"{path}:{number + 1}: name map entry not understood: {lines[number].strip()}")
                names[fields[0]] = fields[1]
                number += 1
            break
        if fields and fields[0] == "*D_NET":
            break
        number += 1
    return names


def resolve(token, names, path, number):
    """A name or pin token with its mapped index replaced by the name."""
    match = re.fullmatch(r"(\*\d+)(.*)", token)
    if not match:
        return token
    if match.group(1) not in names:
        raise SpefError(f"{path}:{number + 1}: {match.group(1)} is not in the name map")
    return names[match.group(1)] + match.group(2)


def number_field(text, path, number):
    try:
        return float(text)
    except ValueError:
        raise SpefError(f"{path}:{number + 1}: number expected, found {text}") from None


def estimate_nets(path, wanted, base_header):
    """The D_NETs of the wanted nets, resolved and scaled, keyed by plain name."""
    lines = open(path).read().splitlines()
    header, body = read_header(lines, path)
    for key in HEADER_KEYS:
        if header.get(key) != base_header.get(key):
            raise SpefError(f"{path}: {key} is {header.get(key)}, the extraction's is {base_header.get(key)}")
    c_scale = header["*C_UNIT"] / base_header["*C_UNIT"]
    r_scale = header["*R_UNIT"] / base_header["*R_UNIT"]
    names = read_name_map(lines, body, path)
    nets = {}
    number = body
    while number < len(lines):
        fields = lines[number].split()
        if not fields or fields[0] != "*D_NET":
            number += 1
            continue
        if len(fields) != 3:
            raise SpefError(f"{path}:{number + 1}: D_NET line not understood: {lines[number].strip()}")
        net = resolve(fields[1], names, path, number)
        keep = plain(net) in wanted
        block = [f"*D_NET {net} {number_field(fields[2], path, number) * c_scale:.6g}"]
        section = None
        number += 1
        while number < len(lines):
            fields = lines[number].split()
            number += 1
            if not fields:
                continue
            if fields[0] == "*END":
                block.append("*END")
                break
            if fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
                block.append(section)
                continue
            if not keep:
                continue
            if section == "*CONN" and fields[0] in ("*I", "*P"):
                out = [fields[0], resolve(fields[1], names, path, number - 1), fields[2]]
                rest = fields[3:]
                while rest:
                    if rest[0] == "*L" and len(rest) >= 2:
                        out += ["*L", f"{number_field(rest[1], path, number - 1) * c_scale:.6g}"]
                        rest = rest[2:]
                    elif rest[0] == "*C" and len(rest) >= 3:
                        out += rest[:3]
                        rest = rest[3:]
                    elif rest[0] == "*D" and len(rest) >= 2:
                        out += rest[:2]
                        rest = rest[2:]
                    else:
                        raise SpefError(f"{path}:{number}: connection not understood: {lines[number - 1].strip()}")
                block.append(" ".join(out))
            elif section == "*CAP" and len(fields) in (3, 4):
                nodes = [resolve(field, names, path, number - 1) for field in fields[1:-1]]
                value = number_field(fields[-1], path, number - 1) * c_scale
                block.append(" ".join([fields[0]] + nodes + [f"{value:.6g}"]))
            elif section == "*RES" and len(fields) == 4:
                nodes = [resolve(field, names, path, number - 1) for field in fields[1:3]]
                value = number_field(fields[3], path, number - 1) * r_scale
                block.append(" ".join([fields[0]] + nodes + [f"{value:.6g}"]))
            else:
                raise SpefError(f"{path}:{number}: line not understood in {section}: {lines[number - 1].strip()}")
        else:
            raise SpefError(f"{path}: D_NET {net} has no *END")
        if keep:
            nets[plain(net)] = block
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The database escapes brackets of hierarchical names and the SPEF writer escapes more, so
    # names are compared without their escapes.
    wanted = [plain(line.strip()) for line in open(args.nets) if line.strip() and not line.startswith("#")]
    base_lines = open(args.base).read().splitlines()
    base_header, body = read_header(base_lines, args.base)
    for key in ("*C_UNIT", "*R_UNIT") + HEADER_KEYS:
        if key not in base_header:
            raise SpefError(f"{args.base}: header has no {key}")
    estimated = {}
    if wanted:
        estimated = estimate_nets(args.estimate, set(wanted), base_header)
        missing = [net for net in wanted if net not in estimated]
        if missing:
            raise SpefError(f"{args.estimate}: no estimate for {len(missing)} nets of the list, first {missing[0]}")

    names = read_name_map(base_lines, body, args.base)
    dropped = 0
    with open(args.out, "w") as out:
        number = 0
        skipping = False
        while number < len(base_lines):
            line = base_lines[number]
            fields = line.split()
            if fields and fields[0] == "*D_NET":
                if len(fields) != 3:
                    raise SpefError(f"{args.base}:{number + 1}: D_NET line not understood: {line.strip()}")
                skipping = plain(resolve(fields[1], names, args.base, number)) in estimated
                dropped += skipping
            if not skipping:
                out.write(line + "\n")
            elif fields and fields[0] == "*END":
                skipping = False
            number += 1
        if skipping:
            raise SpefError(f"{args.base}: last D_NET has no *END")
        for net in wanted:
            out.write("\n" + "\n".join(estimated[net]) + "\n")
    print(f"merge_spef: {len(wanted)} nets estimated, {dropped} of them replaced in the extraction, "
          f"{len(wanted) - dropped} added, written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (SpefError, OSError) as error:
        print(f"merge_spef: ERROR {error}", file=sys.stderr)
        sys.exit(1)
