#!/usr/bin/env python3
import argparse
import re
import sys


def supply_straps(lef_path, layer):
    straps = {}
    net = None
    port_layer = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                net = words[1]
                port_layer = None
            elif words[0] == "END" and len(words) > 1 and words[1] == net:
                net = None
            elif net and words[0] == "USE" and words[1].rstrip(";") not in ("POWER", "GROUND"):
                net = None
            elif net and words[0] == "LAYER":
                port_layer = words[1]
            elif net and port_layer == layer and words[0] == "RECT":
                x0, y0, x1, y1 = (float(value) for value in re.findall(r"-?\d+\.?\d*", line)[:4])
                straps.setdefault(net, []).append((x0, y0, x1, y1))
    return straps


def crossings(straps, first_x, pitch):
    points = []
    for x0, y0, x1, y1 in sorted(straps, key=lambda box: box[1]):
        y = round((y0 + y1) / 2, 4)
        k = -int(first_x // pitch) - 1
        while first_x + k * pitch <= x1:
            x = round(first_x + k * pitch, 4)
            if x >= x0:
                points.append((x, y))
            k += 1
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="the tile's abstract")
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--tile-x", type=float, required=True, help="the tile's origin in the top")
    parser.add_argument("--mesh-power-x", type=float, required=True,
                        help="centre of a power strap of the top's mesh, in the top")
    parser.add_argument("--pitch", type=float, default=10.8)
    parser.add_argument("--ground-offset", type=float, default=5.4)
    args = parser.parse_args()

    straps = supply_straps(args.lef, args.layer)
    missing = [net for net in (args.power, args.ground) if not straps.get(net)]
    if missing:
        sys.exit(f"no {args.layer} straps for {' '.join(missing)} in {args.lef}")

    power_x = args.mesh_power_x - args.tile_x
    first = {args.power: power_x, args.ground: power_x - args.ground_offset}
    print(f"# written by scripts/tile_supply_sources.py {args.lef} --tile-x {args.tile_x:g} --mesh-power-x {args.mesh_power_x:g}")
    for net in (args.power, args.ground):
        points = crossings(straps[net], first[net], args.pitch)
        if not points:
            sys.exit(f"no crossings on {net}")
        items = ",\n  ".join(f'["{args.layer}", {x:g}, {y:g}]' for x, y in points)
        print(f"sources.{net} = [\n  {items},\n]")


if __name__ == "__main__":
    main()
