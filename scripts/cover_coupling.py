#!/usr/bin/env python3
"""Coupling of a level's nets to an aggressor net added over or under them before extraction.

Reads the SPEF of the covered extraction and counts, in the sections of the real nets, the coupling
capacitors whose other node is on the aggressor net. With the SPEF of the same extraction without the
aggressor (--bare), it also gives each net's total capacitance before and after, and can write a copy
(--fold) in which every node's rise in grounded capacitance is a coupling capacitor to the aggressor
instead. The extractor books part of the capacitance to wires above or below a net as grounded, and
all of that rise comes from the aggressor, so the copy gives it a Miller factor too. Fails when the
SPEF cannot be read or holds no coupling to the aggressor.
"""
import argparse
import sys


def fail(message):
    print(f"COVER FAIL: {message}")
    sys.exit(2)


def read_spef(path, aggressor=None):
    names = {}
    totals = {}
    coupled = {}
    lines = {}
    units = 1.0
    index = None
    net = None
    in_map = in_cap = False
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                scale = {"FF": 1.0, "PF": 1e3}.get(fields[2].upper())
                if scale is None:
                    fail(f"{path}:{number}: unknown capacitance unit {fields[2]}")
                units = float(fields[1]) * scale
            elif key == "*NAME_MAP":
                in_map = True
            elif in_map and key.startswith("*") and len(fields) == 2 and key[1:].isdigit():
                names[key] = fields[1]
                if fields[1] == aggressor:
                    index = key
            elif key == "*D_NET":
                in_map = in_cap = False
                if len(fields) != 3:
                    fail(f"{path}:{number}: cannot read {line.strip()!r}")
                net = names.get(fields[1], fields[1])
                totals[net] = float(fields[2]) * units
            elif key == "*CAP":
                in_cap = True
            elif key in ("*RES", "*INDUC", "*END"):
                in_cap = False
            elif in_cap and key.isdigit():
                if len(fields) == 4 and index is not None and net != aggressor:
                    if index in (fields[1].split(":")[0], fields[2].split(":")[0]):
                        coupled[net] = coupled.get(net, 0.0) + float(fields[3]) * units
                        lines[net] = lines.get(net, 0) + 1
                elif len(fields) not in (3, 4):
                    fail(f"{path}:{number}: cannot read {line.strip()!r}")
    if not totals:
        fail(f"{path} holds no net")
    if aggressor is not None and index is None:
        fail(f"{path} has no net {aggressor}")
    return totals, coupled, lines


def grounded(path):
    caps = {}
    names = {}
    units = None
    net = None
    in_cap = False
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*C_UNIT":
                units = " ".join(fields[1:])
            elif net is None and len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
            elif fields[0] == "*D_NET":
                net = fields[1]
            elif fields[0] == "*CAP":
                in_cap = True
            elif fields[0] in ("*RES", "*INDUC", "*END"):
                in_cap = False
            elif in_cap and len(fields) == 3:
                caps[resolve(net, names), resolve(fields[1], names)] = float(fields[2])
    return caps, names, units


def resolve(node, names):
    head, colon, tail = node.partition(":")
    return names.get(head, head) + colon + tail


def fold(path, bare_path, aggressor, out_path):
    bare, _, bare_units = grounded(bare_path)
    _, names, units = grounded(path)
    if units != bare_units:
        fail(f"{path} and {bare_path} differ in capacitance unit")
    scale = float(units.split()[0]) * {"FF": 1.0, "PF": 1e3}[units.split()[1].upper()]
    index = node = None
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) == 2 and fields[1] == aggressor:
                index = fields[0]
            elif index and len(fields) == 4 and fields[2].startswith(index + ":"):
                node = fields[2]
                break
    if node is None:
        fail(f"{path} holds no coupling capacitor to {aggressor}")
    moved = 0.0
    count = 0
    net = None
    section = None
    with open(path) as source, open(out_path, "w") as out:
        for line in source:
            fields = line.split()
            key = fields[0] if fields else ""
            if key == "*D_NET":
                net = fields[1]
            if key == "*CAP":
                section = []
                out.write(line)
                continue
            if section is not None and key.isdigit():
                section.append(fields)
                continue
            if section is not None and key in ("*RES", "*INDUC", "*END"):
                rows = []
                extra = []
                for row in section:
                    place = resolve(net, names), resolve(row[1], names)
                    if len(row) == 3 and net != index and place in bare:
                        rise = float(row[2]) - bare[place]
                        if rise > 0:
                            rows.append([row[0], row[1], f"{bare[place]:.6g}"])
                            extra.append([row[1], node, f"{rise:.6g}"])
                            moved += rise
                            count += 1
                            continue
                    rows.append(row)
                for number, row in enumerate(rows + [[""] + row for row in extra], 1):
                    out.write(" ".join([str(number)] + row[1:]) + "\n")
                section = None
            out.write(line)
    return moved * scale, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("aggressor")
    parser.add_argument("--bare", help="SPEF of the same extraction without the aggressor")
    parser.add_argument("--fold", help="copy to write with the rise in grounded capacitance as coupling")
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()

    totals, coupled, lines = read_spef(args.spef, args.aggressor)
    if not coupled:
        fail(f"{args.spef} holds no coupling capacitor to {args.aggressor}")
    added = sum(coupled.values())
    affected = sum(totals[net] for net in coupled)
    print(f"{args.spef}: {sum(lines.values())} coupling capacitors to {args.aggressor} on "
          f"{len(coupled)} of {sum(1 for net in totals if net != args.aggressor)} nets, {added:.1f} fF, "
          f"{100 * added / affected:.1f}% of those nets' {affected:.1f} fF")

    bare = None
    if args.fold and not args.bare:
        fail("--fold needs --bare")
    if args.bare:
        bare, _, _ = read_spef(args.bare)
        missing = [net for net in coupled if net not in bare]
        if missing:
            fail(f"{args.bare} lacks {len(missing)} of the coupled nets, {missing[0]} first")
        before = sum(bare[net] for net in coupled)
        print(f"  total capacitance of those nets without the aggressor {before:.1f} fF, "
              f"with it {affected:.1f} fF ({100 * (affected / before - 1):+.1f}%)")

    print(f"  {'net':40s} {'caps':>5s} {'to aggressor fF':>15s} {'total fF':>9s} {'share':>6s}"
          + (f" {'bare fF':>8s}" if bare else ""))
    for net in sorted(coupled, key=coupled.get, reverse=True)[:args.worst]:
        row = (f"  {net:40s} {lines[net]:5d} {coupled[net]:15.3f} {totals[net]:9.3f} "
               f"{100 * coupled[net] / totals[net]:5.1f}%")
        if bare:
            row += f" {bare[net]:8.3f}"
        print(row)
    if args.fold:
        moved, count = fold(args.spef, args.bare, args.aggressor, args.fold)
        print(f"{args.fold}: {count} nodes' rise in grounded capacitance, {moved:.1f} fF, "
              f"made coupling to {args.aggressor}")
        read_spef(args.fold, args.aggressor)
    return 0


if __name__ == "__main__":
    sys.exit(main())
