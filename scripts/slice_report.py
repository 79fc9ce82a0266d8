#!/usr/bin/env python3
"""Checks each datapath register of a placed or routed tile against its slice region."""

import argparse
import re
import sys
from collections import defaultdict

BANDS = 4
PIXEL_BITS = 14

COLUMNS = [
    (re.compile(r"(^|\.)hist_"), lambda match: "hist"),
    (re.compile(r"(^|\.)preadd_"), lambda match: "preadd"),
    (re.compile(r"gen_coef\[([0-9]+)\]\.product_"), lambda match: "product" + match.group(1)),
    (re.compile(r"(^|\.)tree_"), lambda match: "tree"),
    (re.compile(r"(^|\.)post_"), lambda match: "post"),
    (re.compile(r"(^|\.)(acc|held|sum_out)_"), lambda match: "accumulator"),
]
BIT = re.compile(r"^(.*)\[([0-9]+)\][^\]]*$")


def column_of(name):
    for pattern, column in COLUMNS:
        match = pattern.search(name)
        if match:
            return column(match)
    return None


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = None
    components = {}
    regions = defaultdict(list)
    section = None
    statement = ""
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "REGIONS"):
                section = None
            elif words[0] in ("COMPONENTS", "REGIONS"):
                section = words[0]
                statement = ""
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parse_statement(section, statement.split(), components, regions)
                    statement = ""
    if units is None:
        raise ValueError(f"{path} has no UNITS line")
    return units, components, regions


def parse_statement(section, words, components, regions):
    if words[0] != "-":
        return
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        master = words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                place = (int(words[index + 2]), int(words[index + 3]))
        components[name] = (master, place)
    else:
        numbers = [int(word) for word in words if re.fullmatch(r"-?[0-9]+", word)]
        for index in range(0, len(numbers) - 3, 4):
            x1, y1, x2, y2 = numbers[index:index + 4]
            regions[name].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[],
                        help="cell LEF, so that whole cells are checked and not only their origins")
    parser.add_argument("--all", action="store_true", help="list registers inside their regions too")
    arguments = parser.parse_args()

    units, components, regions = read_def(arguments.def_file)
    sizes = read_lef_sizes(arguments.lef)

    registers = []
    widths = defaultdict(int)
    for name, (master, place) in components.items():
        column = column_of(name)
        if column is None or not master.startswith(("SDFH", "DFFHQN")):
            continue
        match = BIT.match(name)
        word, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
        widths[word] = max(widths[word], bit + 1)
        registers.append((name, master, place, column, word, bit))

    if not registers:
        print(f"slice report: no datapath register found in {arguments.def_file}")
        return 1

    outside = 0
    summary = defaultdict(lambda: [0, 0])
    for name, master, place, column, word, bit in sorted(registers):
        if column == "hist":
            weight = (bit % PIXEL_BITS) / PIXEL_BITS
        else:
            weight = bit / widths[word]
        band = min(BANDS - 1, int(weight * BANDS))
        region = f"slice_{column}_band{band}"
        width, height = sizes.get(master, (0.0, 0.0))
        inside = False
        if place is not None:
            x1, y1 = place
            x2 = x1 + round(width * units)
            y2 = y1 + round(height * units)
            inside = any(left <= x1 and x2 <= right and bottom <= y1 and y2 <= top
                         for left, bottom, right, top in regions.get(region, []))
        summary[region][0 if inside else 1] += 1
        if not inside:
            outside += 1
            where = "unplaced" if place is None else f"at ({place[0] / units:.3f}, {place[1] / units:.3f})"
            missing = "" if region in regions else ", region missing"
            print(f"OUTSIDE {name} {where}, planned {region}{missing}")
        elif arguments.all:
            print(f"inside  {name} {region}")

    print(f"{'region':32s} {'inside':>7s} {'outside':>8s}")
    for region in sorted(summary):
        inside, away = summary[region]
        print(f"{region:32s} {inside:7d} {away:8d}")
    print(f"slice report: {len(registers)} datapath registers, {outside} outside their regions")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
