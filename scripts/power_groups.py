#!/usr/bin/env python3
"""Splits a level's power by kind of cell and by register group, from the sign-off power report."""

import argparse
import re
import sys
from collections import defaultdict

# register groups of the tile, by register name
TILE_GROUPS = [
    ("settings", re.compile(r"^u_config\.")),
    ("history", re.compile(r"^u_fir\.hist_")),
    ("filter stages", re.compile(r"^(u_fir|u_post)\.")),
    ("accumulator", re.compile(r"^u_accum\.(acc_|held_)")),
    ("lane sum", re.compile(r"^u_accum\.")),
    ("input and control", re.compile(r".")),
]
TOP_GROUP = re.compile(r"^(u_[a-z_0-9]+?)(\.|$)")
KINDS = ("flip-flops", "clock tree", "combinational", "macros")
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\((.*)$", re.DOTALL)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")


def read_directions(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    if not outputs:
        raise ValueError("no output pin found in the LEF files")
    return outputs


def read_netlist(path):
    cells = {}
    statement = ""
    with open(path) as netlist:
        for line in netlist:
            if not statement:
                match = INSTANCE.match(line)
                if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                    continue
            statement += line
            if ";" in line:
                match = INSTANCE.match(statement)
                name = match.group(2).lstrip("\\")
                pins = {pin: net.lstrip("\\").strip() for pin, net in PIN.findall(statement)}
                cells[name] = (match.group(1), pins)
                statement = ""
    if not cells:
        raise ValueError(f"{path} holds no cell instance")
    return cells


def read_power(path):
    power = {}
    with open(path) as report:
        header = report.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(report, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(header):
                raise ValueError(f"{path}:{number}: {len(words)} fields, expected {len(header)}")
            power[words[0]] = (words[1], float(words[-1]))
    if not power:
        raise ValueError(f"{path} lists no instance")
    return power


def kind_of(master, is_clock):
    if master.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "flip-flops"
    if master.startswith("ICG") or is_clock:
        return "clock tree"
    if master.startswith(("fakeram", "afs_")):
        return "macros"
    return "combinational"


def register_group(level, name):
    if level == "afs_tile":
        for group, pattern in TILE_GROUPS:
            if pattern.search(name):
                return group
    match = TOP_GROUP.match(name)
    return match.group(1) if match else "top level"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("afs_tile", "afs_top"), required=True)
    parser.add_argument("--netlist", required=True, help="the routed netlist that sign-off judged")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off run")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF files, for pin directions")
    arguments = parser.parse_args()

    try:
        outputs = read_directions(arguments.lef)
        cells = read_netlist(arguments.netlist)
        power = read_power(arguments.instances)
    except (OSError, ValueError) as error:
        print(f"power groups: {error}")
        return 1

    missing = [name for name in power if power[name][1] > 0 and name not in cells]
    if missing:
        print(f"power groups: {len(missing)} instances with power are not in the netlist, such as {missing[0]}")
        return 1

    # loads of each net, and the driver of each
    loads = defaultdict(list)
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                driver[net] = name
            else:
                loads[net].append((name, pin))

    # clock nets: from each register's and gate's clock pin back through buffers and gates
    clock_cells = set()
    pending = [pins.get("CLK") for master, pins in cells.values() if "CLK" in pins]
    seen = set()
    while pending:
        net = pending.pop()
        if not net or net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if source is None:
            continue
        master, pins = cells[source]
        if master.startswith(("SDF", "DFF")):
            continue
        clock_cells.add(source)
        for pin, input_net in pins.items():
            if pin not in outputs.get(master, ()) and pin not in ("ENA", "SE"):
                pending.append(input_net)

    # each cell belongs to the register groups that it feeds, up to the next register
    groups = {}
    for name, (master, pins) in cells.items():
        if master.startswith(("SDF", "DFF")):
            groups[name] = {register_group(arguments.level, name)}
    order = [name for name in cells if name not in groups]
    changed = True
    while changed:
        changed = False
        for name in order:
            master, pins = cells[name]
            found = set(groups.get(name, ()))
            for pin, net in pins.items():
                if pin not in outputs.get(master, ()):
                    continue
                for load, load_pin in loads[net]:
                    found |= groups.get(load, set())
            if found != groups.get(name, set()):
                groups[name] = found
                changed = True

    by_kind = defaultdict(float)
    by_group = defaultdict(lambda: defaultdict(float))
    total = 0.0
    for name, (master, watts) in power.items():
        if watts == 0:
            continue
        kind = kind_of(master, name in clock_cells)
        found = groups.get(name, set())
        if kind == "macros":
            group = "macros"
        elif len(found) == 1:
            group = next(iter(found))
        else:
            group = "shared" if found else "to ports and macros only"
        by_kind[kind] += watts
        by_group[group][kind] += watts
        total += watts

    print(f"{arguments.level}: {total * 1e3:.3f} mW in {arguments.instances}")
    print("kind\tmW")
    for kind in KINDS:
        print(f"{kind}\t{by_kind[kind] * 1e3:.3f}")
    print()
    print("group\t" + "\t".join(KINDS) + "\ttotal")
    for group in sorted(by_group, key=lambda group: -sum(by_group[group].values())):
        values = [by_group[group][kind] * 1e3 for kind in KINDS]
        print(group + "\t" + "\t".join(f"{value:.3f}" for value in values) + f"\t{sum(values):.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
