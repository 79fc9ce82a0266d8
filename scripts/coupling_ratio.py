#!/usr/bin/env python3
import argparse
import re
import sys

SKIPPED_USES = {"CLOCK", "POWER", "GROUND"}
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
CAPACITANCE_UNITS = {"FF": 1.0, "PF": 1.0e3, "NF": 1.0e6}
HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
          "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*R_UNIT", "*L_UNIT", "*POWER_NETS", "*GROUND_NETS"}
ESCAPE = re.compile(r"\\(.)")


class Failure(Exception):
    pass


def plain(name):
    return ESCAPE.sub(r"\1", name)


def statements(handle, path, section):
    inside = False
    text = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if not inside:
            inside = words[0] == section
            continue
        if words[0] == "END" and words[1:2] == [section]:
            if text:
                raise Failure(f"{path}: {section} ends inside a statement")
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    raise Failure(f"{path}: {section} has no END" if inside else f"{path}: no {section} section")


def routed_length(tokens):
    length = 0
    last = None
    routing = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            routing = tokens[index + 1] in ROUTING
            last = None
        elif token == "NEW":
            last = None
        elif routing and token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            before = tokens[index - 1]
            if before != "RECT":
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and before != "VIRTUAL":
                    length += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
            index = end
        index += 1
    return length


def read_def(path):
    units = None
    masters = {}
    nets = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["UNITS"]:
                units = float(words[3])
                break
        if units is None:
            raise Failure(f"{path}: no UNITS")
        for statement in statements(handle, path, "COMPONENTS"):
            words = statement.split()
            masters[words[1]] = words[2]
        for statement in statements(handle, path, "NETS"):
            tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
            name = plain(tokens[1])
            use = re.search(r"\+\s+USE\s+(\w+)", statement)
            first = tokens.index("+") if "+" in tokens else len(tokens)
            try:
                length = routed_length(tokens) / units
            except (ValueError, IndexError):
                raise Failure(f"{path}: cannot read the routing of net {name}")
            nets[name] = {
                "use": use.group(1) if use else "SIGNAL",
                "length": length,
                "instances": [tokens[index + 1] for index in range(2, first)
                              if tokens[index] == "(" and tokens[index + 1] != "PIN"],
            }
    if not nets:
        raise Failure(f"{path}: no nets in NETS")
    return masters, nets


def read_spef(path, wanted):
    scale = None
    names = {}
    found = {}
    section = None
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            try:
                if keyword == "*C_UNIT":
                    scale = float(words[1]) * CAPACITANCE_UNITS[words[2].upper()]
                elif keyword in HEADER:
                    section = None
                elif keyword in ("*NAME_MAP", "*PORTS"):
                    section = keyword
                elif keyword == "*D_NET":
                    if net is not None:
                        raise Failure(f"{path}:{number}: net {net['name']} has no *END")
                    if scale is None:
                        raise Failure(f"{path}:{number}: *D_NET before *C_UNIT")
                    name = plain(names.get(words[1], words[1]))
                    net = {"name": name, "total": float(words[2]) * scale, "ground": 0.0, "coupling": 0.0,
                           "capacitances": False}
                    section = None
                elif keyword in ("*CONN", "*CAP", "*RES", "*INDUC") and net is not None:
                    section = keyword
                    net["capacitances"] |= keyword == "*CAP"
                elif keyword == "*END" and net is not None:
                    if not net["capacitances"]:
                        raise Failure(f"{path}:{number}: net {net['name']} has no *CAP section")
                    summed = net["ground"] + net["coupling"]
                    if abs(summed - net["total"]) > 1e-3 * max(net["total"], 1e-3):
                        raise Failure(f"{path}:{number}: the *CAP section of net {net['name']} sums to "
                                      f"{summed:.4f} fF, its *D_NET line gives {net['total']:.4f} fF")
                    if net["name"] in wanted:
                        found[net["name"]] = net
                    net = None
                    section = None
                elif section == "*NAME_MAP" and len(words) == 2 and keyword.startswith("*"):
                    names[keyword] = words[1]
                elif section == "*PORTS" and not keyword.startswith("*"):
                    continue
                elif section == "*CAP" and len(words) == 3 and keyword.isdigit():
                    net["ground"] += float(words[2]) * scale
                elif section == "*CAP" and len(words) == 4 and keyword.isdigit():
                    net["coupling"] += float(words[3]) * scale
                elif section == "*CONN" and keyword in ("*P", "*I", "*N"):
                    continue
                elif section in ("*RES", "*INDUC") and keyword.isdigit():
                    continue
                else:
                    raise Failure(f"{path}:{number}: cannot read this line in {section or 'no section'}: "
                                  f"{line.strip()}")
            except (ValueError, IndexError, KeyError):
                raise Failure(f"{path}:{number}: cannot read this line: {line.strip()}")
    if net is not None:
        raise Failure(f"{path}: ends inside net {net['name']}, which has no *END")
    missing = sorted(name for name in wanted if name not in found)
    if missing:
        raise Failure(f"{path}: no parasitics of {len(missing)} of the {len(wanted)} nets, "
                      f"among them {', '.join(missing[:3])}")
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Coupling share of the wire capacitance on the longest channel nets of the top. "
                    "A channel net is a signal net of the top that reaches a pin of a hardened block.")
    parser.add_argument("spef", help="the top's extracted parasitics")
    parser.add_argument("def_file", metavar="def", help="the top's routed DEF")
    parser.add_argument("--block", default="afs_tile", help="master of the hardened blocks")
    parser.add_argument("--count", type=int, default=10, help="number of nets listed")
    args = parser.parse_args()

    try:
        masters, nets = read_def(args.def_file)
        blocks = {name for name, master in masters.items() if master == args.block}
        if not blocks:
            raise Failure(f"{args.def_file}: no instance of {args.block}")

        channel = sorted((-net["length"], name) for name, net in nets.items()
                         if net["use"] not in SKIPPED_USES and blocks.intersection(net["instances"]))
        if len(channel) < args.count:
            raise Failure(f"{args.def_file}: only {len(channel)} channel nets")
        chosen = [name for _, name in channel[:args.count]]
        parasitics = read_spef(args.spef, set(chosen))
        empty = [name for name in chosen if parasitics[name]["total"] <= 0]
        if empty:
            raise Failure(f"{args.spef}: no capacitance on {', '.join(empty)}")
    except (OSError, Failure) as error:
        print(f"COUPLING FAIL: {error}")
        return 1

    print(f"{len(channel)} channel nets among {len(nets)} nets, {len(blocks)} blocks; "
          f"wire capacitance from {args.spef}, pins left out")
    print(f"{'net':<24} {'length um':>10} {'blocks':>6} {'ground fF':>10} {'coupling fF':>12} "
          f"{'total fF':>9} {'ratio':>6}")
    for name in chosen:
        net = parasitics[name]
        print(f"{name:<24} {nets[name]['length']:>10.1f} {len(blocks.intersection(nets[name]['instances'])):>6} "
              f"{net['ground']:>10.2f} {net['coupling']:>12.2f} {net['total']:>9.2f} "
              f"{net['coupling'] / net['total']:>6.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
