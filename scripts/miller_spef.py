#!/usr/bin/env python3
"""Copy of a SPEF with every coupling capacitor grounded at its own net's node, times a Miller factor.

A SPEF lists each coupling capacitor in the sections of both nets that it joins. In each section the
capacitor becomes a grounded one at the node of that section's net, of FACTOR times its value: 1 times
the layout as extracted (neighbours quiet), 2 every neighbour switching against the net at once (the
late bound), 0 every neighbour switching with it (the early bound). A timer that reads the copy then
gives static crosstalk bounds without a crosstalk model of its own.
"""
import argparse
import sys


def fail(message):
    print(f"MILLER FAIL: {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("factor", type=float)
    args = parser.parse_args()
    if args.factor < 0:
        fail(f"a Miller factor of {args.factor} is below 0")
    try:
        source = open(args.spef)
    except OSError as error:
        fail(f"cannot read {args.spef}: {error}")
    nets = coupled = 0
    net = None
    section = None
    pins = set()
    index = 0
    with source, open(args.out, "w") as out:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if text.startswith("*D_NET"):
                fields = text.split()
                if len(fields) < 2:
                    fail(f"{args.spef}:{number}: a net without a name")
                net, section, pins = fields[1], None, set()
                nets += 1
            elif text.startswith("*CONN"):
                section = "conn"
            elif text.startswith("*CAP"):
                section, index = "cap", 0
            elif text.startswith("*RES") or text.startswith("*INDUC") or text.startswith("*END"):
                section = None
            elif section == "conn" and (text.startswith("*I") or text.startswith("*P")):
                pins.add(text.split()[1])
            elif section == "cap" and text and text[0].isdigit():
                fields = text.split()
                index += 1
                if len(fields) == 4:
                    own = [node for node in fields[1:3] if node in pins or node.startswith(net + ":")]
                    if len(own) != 1:
                        fail(f"{args.spef}:{number}: cannot tell which node of {text!r} is on net {net}")
                    try:
                        value = float(fields[3]) * args.factor
                    except ValueError:
                        fail(f"{args.spef}:{number}: cannot read {text!r}")
                    out.write(f"{index} {own[0]} {value:.6g}\n")
                    coupled += 1
                    continue
                if len(fields) != 3:
                    fail(f"{args.spef}:{number}: cannot read {text!r}")
                out.write(f"{index} {fields[1]} {fields[2]}\n")
                continue
            out.write(line)
    if not nets:
        fail(f"{args.spef} holds no net")
    if not coupled:
        fail(f"{args.spef} holds no coupling capacitor")
    print(f"{args.out}: {nets} nets, {coupled} coupling capacitors grounded at factor {args.factor:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
