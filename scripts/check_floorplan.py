#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

TILE_ROWS_MIRRORED = {0, 2}
TOP_SIDES = [
    (re.compile(r"^scan_(in|out)\[19\]$"), "north"),
    (re.compile(r"^(clk|rst_n|scan_en|test_mode|pix_.*|pd_.*|scan_in\[.*\])$"), "west"),
    (re.compile(r"^(stat_.*|lens_.*|scan_out\[.*\])$"), "east"),
    (re.compile(r"^(reg_.*|irq)$"), "north"),
]
TOP_CHAINS = {16: "clk", 17: "clk", 18: "clk", 19: "reg_clk"}
TILE_CHAINS = 4
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SCAN_FLOP = re.compile(r"^SDF[HL]x")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7")


class Misses:
    def __init__(self):
        self.items = []

    def add(self, level, rule, text):
        self.items.append(f"{level}: {rule}: {text}")


def read_lef(paths):
    sizes = {}
    pins = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                pins[macro][pin] = []
            elif macro and pin and words[0] == "LAYER":
                layer = words[1]
            elif macro and pin and words[0] == "RECT":
                pins[macro][pin].append((layer,) + tuple(float(value) for value in words[1:5]))
            elif macro and pin and words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif macro and words[0] == "END" and words[1:] == [macro]:
                macro = None
    return sizes, pins


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            x, y, count, step = (int(value) for value in match.groups())
            self.rows.append((x / self.units, y / self.units, count * step / self.units, step / self.units))
        self.components = {}
        body = section(text, "COMPONENTS")
        for match in re.finditer(r"- (\S+) (\S+)((?:\s+\+ [^;]*?)*)\s*;", body):
            name, master, rest = match.groups()
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
            if place:
                x, y, orient = int(place.group(1)) / self.units, int(place.group(2)) / self.units, place.group(3)
            else:
                x = y = orient = None
            self.components[unescape(name)] = (master, x, y, orient)
        self.pins = {}
        body = section(text, "PINS")
        for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", body, re.S):
            name, _, rest = match.groups()
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", rest)
            use = re.search(r"\+ USE (\w+)", rest)
            self.pins[unescape(name)] = (layer, place, use.group(1) if use else "SIGNAL")
        self.nets = {}
        self.net_of = {}
        self.wires = defaultdict(list)
        for kind in ("NETS", "SPECIALNETS"):
            body = section(text, kind)
            for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.S | re.M):
                name, rest = match.groups()
                name = unescape(name)
                for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)\s+(?:\d+\s+)?(?:\+ SHAPE \w+\s+)?((?:\( [^)]*\)\s*)+)", rest):
                    self.wires[layer].append(parse_points(points, self.units))
                if kind == "NETS":
                    connections = [(unescape(owner), unescape(pin)) for owner, pin in re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])]
                    self.nets[name] = connections
                    for connection in connections:
                        self.net_of[connection] = name

    def core(self):
        if not self.rows:
            raise SystemExit("no ROW in the DEF")
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[0] + row[2] for row in self.rows), max(row[1] for row in self.rows) + row_height(self))

    def side(self, name):
        layer, place, _ = self.pins[name]
        if not place:
            return None
        x, y = int(place.group(1)) / self.units, int(place.group(2)) / self.units
        x0, y0, x1, y1 = self.die
        edges = {"west": abs(x - x0), "east": abs(x1 - x), "south": abs(y - y0), "north": abs(y1 - y)}
        return min(edges, key=edges.get)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


def parse_points(points, units):
    coordinates = []
    previous = None
    for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points):
        px = previous[0] if x == "*" else int(x)
        py = previous[1] if y == "*" else int(y)
        previous = (px, py)
        coordinates.append((px / units, py / units))
    return coordinates


def row_height(design):
    heights = sorted({round(b[1] - a[1], 4) for a, b in zip(sorted(design.rows, key=lambda r: r[1]), sorted(design.rows, key=lambda r: r[1])[1:]) if b[1] > a[1]})
    return heights[0] if heights else 0.27


def cell_box(design, sizes, name):
    master, x, y, orient = design.components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def top_layer(settings, misses, level):
    layer = settings.get("MAX_ROUTING_LAYER")
    if layer is None:
        misses.add(level, "routing layers", "the flow configuration sets no MAX_ROUTING_LAYER")
    return layer


def check_routing(design, limit, misses, level):
    highest = LAYER_ORDER.index(limit)
    for layer, wires in design.wires.items():
        if LAYER_ORDER.index(layer) > highest and layer not in ("M8", "M9", "Pad"):
            misses.add(level, "routing layers", f"{len(wires)} wires on {layer}, above {limit}")


def trace_chain(design, start, end, through):
    """Follow scan_in to scan_out through SI/QN of scan flops, buffers and macros; return the flops."""
    flops = []
    net = design.net_of.get(("PIN", start))
    seen = set()
    while net is not None:
        if net in seen:
            raise ValueError(f"{start} loops at net {net}")
        seen.add(net)
        loads = []
        reached = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in reached:
                continue
            reached.add(current)
            for owner, pin in design.nets[current]:
                if owner == "PIN":
                    if pin == end:
                        loads.append(("PIN", pin))
                    continue
                master = design.components[owner][0]
                if SCAN_FLOP.match(master) and pin == "SI":
                    loads.append((owner, "QN"))
                elif owner in through and pin in through[owner]:
                    loads.append((owner, through[owner][pin]))
                elif PASS_THROUGH.match(master) and pin == "A" and (owner, "Y") in design.net_of:
                    stack.append(design.net_of[(owner, "Y")])
        if len(loads) != 1:
            raise ValueError(f"{start} reaches {len(loads)} scan inputs from net {net}")
        owner, output = loads[0]
        if owner == "PIN":
            return flops
        if SCAN_FLOP.match(design.components[owner][0]):
            flops.append(owner)
        net = design.net_of.get((owner, output))
    raise ValueError(f"{start} stops before {end} after {len(flops)} flops")


def check_tile(path, settings, sizes, macro_pins, utilization, misses):
    design = Def(path)
    level = "afs_tile"
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    print(f"{level}: die {width:.2f} x {height:.2f} um, ratio {width / height:.2f}")
    if abs(width / height - 3.0) > 0.05:
        misses.add(level, "outline", f"die ratio {width / height:.2f}, planned 3:1")

    # utilization
    core_area = sum(row[2] for row in design.rows) * row_height(design)
    cell_area = 0.0
    for name, (master, *_) in design.components.items():
        if master not in sizes:
            misses.add(level, "utilization", f"no LEF for {master}")
            continue
        if re.match(r"^(FILLER|DECAP)", master):
            continue
        cell_area += sizes[master][0] * sizes[master][1]
    percent = 100 * cell_area / core_area
    print(f"{level}: utilization {percent:.1f}% against the planned 58% ({utilization[0]} to {utilization[1]} accepted)")
    if not utilization[0] <= percent <= utilization[1]:
        misses.add(level, "utilization", f"{percent:.1f}%, outside {utilization[0]} to {utilization[1]}")

    # pins all south
    for name, (layer, place, use) in design.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        side = design.side(name)
        if side != "south":
            misses.add(level, "pin sides", f"{name} on the {side} edge")

    # M6 southern third
    keep_out = y0 + height / 3
    inside = [wire for wire in design.wires.get("M6", []) if min(point[1] for point in wire) < keep_out]
    if inside:
        misses.add(level, "keep-outs", f"{len(inside)} M6 wires in the southern third (below {keep_out:.2f} um)")

    # chains
    for chain in range(TILE_CHAINS):
        try:
            flops = trace_chain(design, f"scan_in[{chain}]", f"scan_out[{chain}]", {})
            print(f"{level}: chain {chain} holds {len(flops)} flops")
            if not flops:
                misses.add(level, "scan", f"chain {chain} holds no flop")
        except ValueError as error:
            misses.add(level, "scan", str(error))

    limit = top_layer(settings, misses, level)
    if limit:
        if limit != "M6":
            misses.add(level, "routing layers", f"MAX_ROUTING_LAYER is {limit}, planned M6")
        check_routing(design, limit, misses, level)


def check_tile_lef(sizes, macro_pins, obstructions, misses):
    level = "afs_tile abstract"
    if "afs_tile" not in sizes:
        misses.add(level, "keep-outs", "the LEF has no afs_tile")
        return
    width, height = sizes["afs_tile"]
    keep_out = height / 3
    for rect in obstructions:
        if rect[1] < keep_out - 1e-6:
            misses.add(level, "keep-outs", f"M6 obstruction {rect} reaches into the southern third")
    for pin, rects in macro_pins["afs_tile"].items():
        if pin in ("VDD", "VSS"):
            if any(rect[0] == "M6" and rect[2] < keep_out - 1e-6 for rect in rects):
                misses.add(level, "keep-outs", f"{pin} has M6 in the southern third")
        elif any(rect[2] > 1e-6 for rect in rects):
            misses.add(level, "pin sides", f"pin {pin} is not on the south edge")


def read_obstructions(path, macro, layer):
    rects = []
    inside = False
    current = None
    active = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            active = words[1] == macro
        elif active and words[0] == "OBS":
            inside = True
        elif active and inside and words[0] == "LAYER":
            current = words[1]
        elif active and inside and words[0] == "RECT" and current == layer:
            rects.append(tuple(float(value) for value in words[1:5]))
        elif active and inside and words[0] == "END":
            inside = False
    return rects


def check_top(path, settings, sizes, macro_pins, misses):
    design = Def(path)
    level = "afs_top"
    core = design.core()
    site = min(row[3] for row in design.rows)
    height = row_height(design)
    x0, y0, x1, y1 = design.die
    print(f"{level}: die {x1 - x0:.2f} x {y1 - y0:.2f} um")

    tiles = {}
    srams = {}
    for name, (master, x, y, orient) in design.components.items():
        if master == "afs_tile":
            match = re.search(r"u_tile_r(\d)_l(\d)$", name)
            if not match:
                misses.add(level, "macros", f"tile {name} names no row and lane")
                continue
            tiles[(int(match.group(1)), int(match.group(2)))] = name
        elif master.startswith("fakeram_256x64"):
            match = re.search(r"u_sram_b\[?(\d)", name)
            srams[int(match.group(1)) if match else name] = name
    if len(tiles) != 16 or len(srams) != 4:
        misses.add(level, "macros", f"{len(tiles)} tiles and {len(srams)} SRAMs placed, 16 and 4 planned")

    # placement grid and orientation
    for (band, lane), name in sorted(tiles.items()):
        master, x, y, orient = design.components[name]
        wanted = "FS" if band in TILE_ROWS_MIRRORED else "N"
        if orient != wanted:
            misses.add(level, "orientation", f"{name} is {orient}, planned {wanted}")
    for band, name in sorted(srams.items(), key=str):
        master, x, y, orient = design.components[name]
        if orient != "N":
            misses.add(level, "orientation", f"{name} is {orient}, planned N with its pins west")
        signal = [rects for pin, rects in macro_pins.get(master, {}).items() if pin not in ("VDD", "VSS")]
        if not signal or any(rect[1] > 1e-6 for rects in signal for rect in rects):
            misses.add(level, "orientation", f"{master} has signal pins off its left edge")
        if core[2] - cell_box(design, sizes, name)[2] > site * 2:
            misses.add(level, "macros", f"{name} stands {core[2] - cell_box(design, sizes, name)[2]:.2f} um off the east core edge")
    for name in list(tiles.values()) + list(srams.values()):
        master, x, y, orient = design.components[name]
        off_x = (x - core[0]) / site
        off_y = (y - core[1]) / height
        if abs(off_x - round(off_x)) > 1e-3 or abs(off_y - round(off_y)) > 1e-3:
            misses.add(level, "placement grid", f"{name} at ({x:.3f}, {y:.3f}) is off the sites and rows")

    # channels and gaps
    boxes = {key: cell_box(design, sizes, name) for key, name in tiles.items()}
    gaps = []
    if len(boxes) == 16:
        for band in range(4):
            for lane in range(3):
                left, right = boxes[(band, lane)], boxes[(band, lane + 1)]
                gaps.append(("column gap", (left[2], left[1], right[0], left[3])))
        for lower, upper, kind in ((0, 1, "pin channel"), (1, 2, "row-pair gap"), (2, 3, "pin channel")):
            bottom, top = boxes[(lower, 0)], boxes[(upper, 0)]
            gaps.append((kind, (bottom[0], bottom[3], boxes[(lower, 3)][2], top[1])))
        for kind, box in gaps:
            span = box[2] - box[0] if kind == "column gap" else box[3] - box[1]
            if span > 10.0 + 1e-6 or span < -1e-6:
                misses.add(level, "channels", f"{kind} of {span:.2f} um at ({box[0]:.2f}, {box[1]:.2f}), at most 10")
        print(f"{level}: pin channels {boxes[(1, 0)][1] - boxes[(0, 0)][3]:.2f} and {boxes[(3, 0)][1] - boxes[(2, 0)][3]:.2f} um, "
              f"gaps {boxes[(0, 1)][0] - boxes[(0, 0)][2]:.2f} and {boxes[(2, 0)][1] - boxes[(1, 0)][3]:.2f} um")

        # keep-outs: no cell in the column gaps and the row-pair gap
        keep_outs = [box for kind, box in gaps if kind != "pin channel"]
        for name, (master, x, y, orient) in design.components.items():
            if master in ("afs_tile",) or master.startswith("fakeram") or x is None:
                continue
            box = cell_box(design, sizes, name)
            for keep_out in keep_outs:
                if overlaps(box, keep_out):
                    misses.add(level, "keep-outs", f"{name} ({master}) lies in a gap at ({box[0]:.2f}, {box[1]:.2f})")

    # pin sides by prefix
    for name, (layer, place, use) in sorted(design.pins.items()):
        if use in ("POWER", "GROUND"):
            continue
        wanted = next((side for pattern, side in TOP_SIDES if pattern.match(name)), None)
        side = design.side(name)
        if wanted is None:
            misses.add(level, "pin sides", f"{name} has no planned side")
        elif side != wanted:
            misses.add(level, "pin sides", f"{name} on the {side} edge, planned {wanted}")

    # chains
    through = {name: {f"scan_in[{chain}]": f"scan_out[{chain}]" for chain in range(TILE_CHAINS)} for name in tiles.values()}
    for band in range(4):
        for chain in range(TILE_CHAINS):
            index = 4 * band + chain
            try:
                trace_chain(design, f"scan_in[{index}]", f"scan_out[{index}]", through)
            except ValueError as error:
                misses.add(level, "scan", str(error))
    for index, clock in TOP_CHAINS.items():
        try:
            flops = trace_chain(design, f"scan_in[{index}]", f"scan_out[{index}]", {})
            print(f"{level}: chain {index} ({clock}) holds {len(flops)} flops")
            if not flops:
                misses.add(level, "scan", f"chain {index} holds no flop")
            elif "stage1" in flops[-1]:
                misses.add(level, "scan", f"chain {index} ends on the synchronizer stage {flops[-1]}")
        except ValueError as error:
            misses.add(level, "scan", str(error))

    limit = top_layer(settings, misses, level)
    if limit:
        if limit != "M7":
            misses.add(level, "routing layers", f"MAX_ROUTING_LAYER is {limit}, planned M7")
        check_routing(design, limit, misses, level)


def main():
    parser = argparse.ArgumentParser(description="Hold placed layouts to the floorplan and scan targets.")
    parser.add_argument("--tile-def", help="placed afs_tile DEF")
    parser.add_argument("--top-def", help="placed afs_top DEF")
    parser.add_argument("--tile-lef", required=True, help="afs_tile abstract")
    parser.add_argument("--tile-config", default="flow/afs_tile/config.mk")
    parser.add_argument("--top-config", default="flow/afs_top/config.mk")
    parser.add_argument("--lef", action="append", default=[], help="further cell or macro LEFs")
    parser.add_argument("--utilization", nargs=2, type=float, default=[54.0, 60.0], metavar=("LOW", "HIGH"))
    args = parser.parse_args()
    if not args.tile_def and not args.top_def:
        parser.error("give --tile-def, --top-def or both")

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_*.lef"))) + [os.path.join(platform, "fakeram_256x64.lef"), args.tile_lef] + args.lef
    for path in lefs + [p for p in (args.tile_def, args.top_def) if p]:
        if not os.path.isfile(path):
            raise SystemExit(f"check_floorplan: {path} is missing")
    sizes, macro_pins = read_lef(lefs)

    misses = Misses()
    check_tile_lef(sizes, macro_pins, read_obstructions(args.tile_lef, "afs_tile", "M6"), misses)
    if args.tile_def:
        check_tile(args.tile_def, read_config(args.tile_config), sizes, macro_pins, args.utilization, misses)
    if args.top_def:
        check_top(args.top_def, read_config(args.top_config), sizes, macro_pins, misses)

    for item in misses.items[:200]:
        print("MISS", item)
    if len(misses.items) > 200:
        print(f"MISS and {len(misses.items) - 200} more")
    print("FLOORPLAN " + ("FAIL" if misses.items else "PASS"))
    return 1 if misses.items else 0


if __name__ == "__main__":
    sys.exit(main())
