#!/usr/bin/env python3
import argparse
import collections
import re
import sys


def fail(message):
    print(f"STAGES FAIL: {message}")
    sys.exit(2)


OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out"}
REPEATER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7")
PIN_LINE = re.compile(
    r"^\s*(?:(\d+)\s+([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
NET_LINE = re.compile(r"^\s+(\S+) \(net\)\s*$")


def clean(name):
    return name.replace("\\", "")


def read_paths(path):
    blocks = []
    label = ""
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("###"):
                label = line[3:].strip()
            elif line.startswith("Startpoint:"):
                current = {"label": label, "start": line.split()[1], "lines": []}
                blocks.append(current)
            elif current is not None:
                current["lines"].append(line.rstrip("\n"))
    return [parse_path(block) for block in blocks]


def parse_path(block):
    start = block["start"]
    stages = []
    section = "launch clock"
    summary = {}
    for line in block["lines"]:
        if "input external delay" in line:
            section = "data"
        if "data arrival time" in line and section != "capture clock":
            summary["arrival"] = float(line.split()[0])
            section = "capture clock"
            continue
        for key in ("clock reconvergence pessimism", "library setup time", "library hold time",
                    "data required time", "output external delay"):
            if line.strip().endswith(key):
                summary.setdefault(key, float(line.split()[-len(key.split()) - 1]))
        if "slack (" in line:
            summary["slack"] = float(line.split()[0])
        net = NET_LINE.match(line)
        if net and stages:
            stages[-1]["net"] = net.group(1)
            continue
        pin = PIN_LINE.match(line)
        if not pin:
            continue
        fanout, _, slew, delay, time, edge, name, cell = pin.groups()
        is_output = fanout is not None
        if is_output and section == "launch clock" and name.startswith(start + "/"):
            section = "data"
        if is_output:
            stages.append({"section": section, "pin": name, "cell": cell, "edge": edge,
                           "cell_delay": float(delay), "wire_delay": 0.0, "time": float(time),
                           "slew": float(slew), "net": name.split("/")[0] if cell == "in" else None})
        elif stages:
            stages[-1]["wire_delay"] = float(delay)
            stages[-1].setdefault("load_pin", name)
    return {"label": block["label"], "start": start, "stages": stages, "summary": summary}


def read_spef(path, wanted):
    names = {}
    pin_net = {}
    nets = {}
    scale = 1.0
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                parts = line.split()
                if len(parts) == 2 and parts[0].startswith("*"):
                    names[parts[0]] = clean(parts[1])
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = key
                own = set()
                section = "conn"
                if clean(names.get(key, key)) in wanted:
                    nets[key] = {"total": float(total) * scale, "ground": 0.0,
                                 "coupling": collections.Counter()}
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES") or line.startswith("*END"):
                section = None
                continue
            parts = line.split()
            if section == "conn" and parts and parts[0] in ("*I", "*P"):
                pin_net[parts[1]] = net
                own.add(parts[1])
            elif section == "cap" and net in nets:
                if len(parts) == 3:
                    nets[net]["ground"] += float(parts[2]) * scale
                elif len(parts) == 4:
                    others = [node for node in parts[1:3] if node not in own and not node.startswith(net + ":")]
                    if len(others) != 1:
                        fail(f"{path}: cannot tell the neighbour in {line.strip()!r} of net {net}")
                    nets[net]["coupling"][others[0]] += float(parts[3]) * scale
    result = {}
    for key, data in nets.items():
        by_net = collections.Counter()
        for node, value in data["coupling"].items():
            head, _, tail = node.partition(":")
            other = head if tail.isdigit() or not tail else pin_net.get(node, node)
            by_net[clean(names.get(other, other))] += value
        result[clean(names.get(key, key))] = {"total": data["total"], "ground": data["ground"],
                                               "coupling": by_net}
    return result


def read_def(path, wanted):
    cells = {}
    nets = {}
    section = None
    units = 1000.0
    current = None
    layer = None
    last = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            elif stripped.startswith("NETS "):
                section = "nets"
                continue
            elif stripped.startswith("END "):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                parts = stripped.split()
                cells[clean(parts[1])] = parts[2]
            elif section == "nets":
                if stripped.startswith("- "):
                    parts = stripped.split()
                    name = clean(parts[1])
                    current = {"pins": [], "use": "SIGNAL", "rule": None, "layers": collections.Counter()}
                    nets[name] = current
                    current["pins"] = [(clean(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", stripped)
                                       if not a.lstrip("-").isdigit()]
                    current["keep"] = wanted is None or name in wanted
                if current is None:
                    continue
                if not stripped.startswith("- ") and not re.search(r"\b(ROUTED|NEW|FIXED|COVER)\b", stripped):
                    current["pins"] += [(clean(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", stripped)
                                        if not a.lstrip("-").isdigit() and a != "*"]
                use = re.search(r"\+ USE (\w+)", stripped)
                if use:
                    current["use"] = use.group(1)
                rule = re.search(r"\+ NONDEFAULTRULE (\S+)", stripped)
                if rule:
                    current["rule"] = rule.group(1)
                if not current["keep"]:
                    continue
                wire = re.search(r"(?:ROUTED|NEW) (\w+) (.*)", stripped)
                if wire:
                    layer = wire.group(1)
                    points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", wire.group(2))
                    last = None
                    for x, y in points:
                        if last is None:
                            last = (float(x), float(y))
                            continue
                        point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                        current["layers"][layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                        last = point
    return cells, nets


class Netlist:
    def __init__(self, cells, nets):
        self.cells = cells
        self.nets = nets
        self.pin_net = {}
        for name, data in nets.items():
            for component, pin in data["pins"]:
                self.pin_net[(component, pin)] = name

    def driver(self, net):
        for component, pin in self.nets.get(net, {}).get("pins", []):
            if component == "PIN" or pin in OUTPUT_PINS or pin.startswith(("sum_out", "scan_out")):
                return component, pin
        return None

    def origin(self, net, depth=30):
        for _ in range(depth):
            found = self.driver(net)
            if not found:
                return "?"
            component, pin = found
            cell = self.cells.get(component, "")
            if REPEATER.match(cell) and (component, "A") in self.pin_net:
                net = self.pin_net[(component, "A")]
                continue
            return f"{pin}" if component == "PIN" else f"{component}/{pin}"
        return "?"

    def sinks(self, net, depth=30):
        found = []
        todo = [(net, 0)]
        seen = set()
        while todo:
            name, level = todo.pop()
            if name in seen:
                continue
            seen.add(name)
            for component, pin in self.nets.get(name, {}).get("pins", []):
                cell = self.cells.get(component, "")
                if component == "PIN":
                    found.append(pin)
                elif pin in OUTPUT_PINS or pin.startswith(("sum_out", "scan_out")):
                    continue
                elif REPEATER.match(cell) and level < depth and (component, "Y") in self.pin_net:
                    todo.append((self.pin_net[(component, "Y")], level + 1))
                else:
                    found.append(f"{component}/{pin}")
        return found

    def kind(self, net):
        data = self.nets.get(net)
        if data is None:
            return "not in DEF"
        if data["use"] == "CLOCK" or net.startswith("clknet") or net == "clk":
            return "clock"
        if data["use"] in ("POWER", "GROUND"):
            return "supply"
        origin = self.origin(net)
        sinks = self.sinks(net)
        pins = [sink.split("/")[-1] for sink in sinks]
        tile_pins = [sink.split("/")[-1] for sink in sinks if self.cells.get(sink.split("/")[0]) == "afs_tile"]
        tail = origin.split("/")[-1]
        if tail.startswith("sum_out") or any(pin.startswith("sum_in") for pin in tile_pins):
            label = "lane sum"
        elif any(pin.startswith("cfg") for pin in tile_pins):
            label = "config"
        elif any(pin.startswith("scan") for pin in tile_pins) or tail.startswith("scan_out"):
            label = "scan"
        elif tile_pins:
            label = "channel " + tile_pins[0].split("[")[0]
        elif "/" not in origin and origin.startswith(("beat", "band", "lane_index", "rst")):
            label = "broadcast input"
        elif "/" not in origin and origin.startswith("cfg"):
            label = "config input"
        elif "/" not in origin and origin.startswith("scan"):
            label = "scan"
        elif all(pin in ("SI", "SE") for pin in pins) and pins:
            label = "scan"
        elif "/" not in origin and origin != "?":
            label = "port"
        elif "cfg" in origin or "config" in origin:
            label = "config"
        else:
            label = "logic"
        example = sinks[0] if sinks else "-"
        more = f" +{len(sinks) - 1}" if len(sinks) > 1 else ""
        return f"{label}: {origin} -> {example}{more}"


def main():
    parser = argparse.ArgumentParser(
        description="Coupling, driver, routing and neighbours of every stage of OpenSTA path reports")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True, help="report_checks text, full_clock_expanded with input pins")
    parser.add_argument("--compare", help="a report of the same paths, for the delay change of each stage")
    parser.add_argument("--path", type=int, action="append", help="index of a path in the report")
    parser.add_argument("--neighbours", type=int, default=3)
    parser.add_argument("--min-delta", type=float, default=-1e9,
                        help="list only stages whose delay moves by at least this (ps)")
    arguments = parser.parse_args()

    paths = read_paths(arguments.report)
    if not paths:
        fail(f"no path in {arguments.report}")
    chosen = arguments.path or range(len(paths))
    base = read_paths(arguments.compare) if arguments.compare else None

    cells, nets = read_def(arguments.def_file, None)
    netlist = Netlist(cells, nets)
    wanted = set()
    for index in chosen:
        for stage in paths[index]["stages"]:
            if not stage["net"]:
                component, _, pin = stage["pin"].rpartition("/")
                key = ("PIN", pin) if stage["cell"] == "in" else (component, pin)
                if key not in netlist.pin_net:
                    fail(f"{arguments.def_file}: no net on {stage['pin']}")
                stage["net"] = netlist.pin_net[key]
            wanted.add(clean(stage["net"]))
    spef = read_spef(arguments.spef, wanted)
    missing = wanted - set(spef)
    if missing:
        fail(f"not in {arguments.spef}: {' '.join(sorted(missing))}")

    for index in chosen:
        path = paths[index]
        reference = {}
        if base:
            match = [other for other in base if other["start"] == path["start"]
                     and other["stages"] and other["stages"][-1]["pin"] == path["stages"][-1]["pin"]]
            if not match:
                fail(f"{arguments.compare}: no path from {path['start']} like the report's path {index}")
            for stage in match[0]["stages"]:
                reference[(stage["section"], stage["pin"])] = stage
        print(f"== path {index}: {path['label'] or path['start']}")
        print("   " + " ".join(f"{key}={value}" for key, value in path["summary"].items()))
        total_delta = collections.Counter()
        for stage in path["stages"]:
            net = clean(stage["net"])
            delay = stage["cell_delay"] + stage["wire_delay"]
            before = reference.get((stage["section"], stage["pin"]))
            delta = delay - (before["cell_delay"] + before["wire_delay"]) if before else float("nan")
            if before:
                total_delta[stage["section"]] += delta
            if before and delta < arguments.min_delta:
                continue
            delta_text = f"{delta:6.1f}" if before else "     -"
            parasitics = spef[net]
            coupling = sum(parasitics["coupling"].values())
            share = coupling / parasitics["total"] if parasitics["total"] else 0.0
            route = nets.get(net, {})
            layers = route.get("layers", {})
            length = sum(layers.values())
            layer_text = "+".join(f"{name}:{value:.0f}" for name, value in sorted(layers.items()) if value >= 0.5)
            neighbours = "; ".join(f"{other} {value:.2f} fF [{netlist.kind(other)}]"
                                   for other, value in parasitics["coupling"].most_common(arguments.neighbours))
            print(f"{stage['section']:<13} {stage['pin']:<48} {stage['cell']:<22} "
                  f"delay {delay:6.1f} delta {delta_text} | {net} total {parasitics['total']:.2f} fF "
                  f"coupling {coupling:.2f} fF share {share:.2f} | {length:.1f} um {layer_text or '-'} "
                  f"rule {route.get('rule') or '-'} | {neighbours}")
        if base:
            print("   delta by section: " + " ".join(f"{key} {value:+.1f}" for key, value in total_delta.items()))


if __name__ == "__main__":
    main()
