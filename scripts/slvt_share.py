#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign",
    "supply0", "supply1", "tri", "parameter", "localparam", "defparam", "genvar", "integer",
    "always", "initial", "specify", "function", "task",
}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(",
                      re.S)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def verilog_masters(path, top):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    # instances per module
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)\bendmodule\b", text, re.S):
        name = match.group(1)
        instances = Counter()
        for statement in match.group(2).split(";"):
            found = INSTANCE.match(statement.strip())
            if found and found.group(1) not in KEYWORDS:
                instances[found.group(1)] += 1
        modules[name] = instances
    if not modules:
        raise ValueError("no module found")

    if top is None:
        used = {master for instances in modules.values() for master in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise ValueError(f"cannot tell the top module among {', '.join(tops)}: give --top")
        top = tops[0]
    if top not in modules:
        raise ValueError(f"module {top} not found")

    # flatten the hierarchy the file defines
    def expand(name, depth):
        if depth > 64:
            raise ValueError(f"module {name} instantiates itself")
        total = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaf_count in expand(master, depth + 1).items():
                    total[leaf] += count * leaf_count
            else:
                total[master] += count
        return total

    return top, expand(top, 0)


def def_masters(path):
    design = None
    masters = Counter()
    inside = False
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                design = words[1]
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                inside = False
            elif inside and words[0] == "-" and len(words) > 2:
                masters[words[2]] += 1
    if not masters:
        raise ValueError("no COMPONENTS found")
    return design or path, masters


def classify(masters):
    counts = Counter()
    for master, number in masters.items():
        match = CELL.match(master)
        if not match:
            counts["other"] += number
        elif match.group(1).startswith(PHYSICAL):
            counts["physical"] += number
        else:
            counts[FLAVOURS[match.group(2)]] += number
    return counts


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the logic cells of a netlist or DEF.")
    parser.add_argument("files", nargs="+", help="Verilog netlist or DEF, optionally gzipped")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--top", help="top module of a Verilog netlist")
    args = parser.parse_args()

    failed = False
    print(f"{'design':<16} {'logic':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>7} {'physical':>9} {'other':>6}")
    for path in args.files:
        try:
            if re.search(r"\.def(\.gz)?$", path):
                design, masters = def_masters(path)
            else:
                design, masters = verilog_masters(path, args.top)
        except (OSError, ValueError) as error:
            print(f"SLVT FAIL: {path}: {error}")
            return 2
        counts = classify(masters)
        logic = counts["RVT"] + counts["LVT"] + counts["SLVT"]
        if logic == 0:
            print(f"SLVT FAIL: {path}: no ASAP7 logic cell found")
            return 2
        share = 100.0 * counts["SLVT"] / logic
        print(f"{design:<16} {logic:>8} {counts['RVT']:>8} {counts['LVT']:>8} {counts['SLVT']:>8} "
              f"{share:>7.1f} {counts['physical']:>9} {counts['other']:>6}")
        print(f"FIGURE slvt_share_{design} {share:.1f}")
        if share > args.limit:
            print(f"SLVT FAIL: {design} has {share:.1f}% SLVT cells, limit {args.limit:g}%")
            failed = True

    if failed:
        return 1
    print("SLVT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
