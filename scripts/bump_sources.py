#!/usr/bin/env python3
"""Write the supply sources of the top's drop analysis from the SoC's bump map.

The SoC's bumps stand in a regular array over the block, each rail's 50 um apart in x and in y:
VDD at x = 18.7 + 50i, y = 25 + 50j and VSS at x = 30.7 + 50i, y = 50 + 50j (um, from the die's
lower left corner). Every bump whose centre lies over the die feeds the block. A bump lands on a
16 um pad, which joins the nearest M9 strap of its rail: the top's grid has one every 8 um, so that
strap lies within 4 um of the pad's centre. The analysis feeds it at five points 3 um apart along
it, each point's square (the strap's width) inside the pad.

The sources stand between two marker lines in the sign-off configuration. With --write the list
there is replaced; without it the script fails when the list differs from the one it would write.
"""

import argparse
import pathlib
import re
import sys

DIE = (464.724, 193.86)
LAYER = "M9"
RAILS = {
    # rail: (first bump column, first bump row, first M9 strap of the rail)
    "VDD": (18.7, 25.0, 10.7),
    "VSS": (30.7, 50.0, 6.7),
}
COLUMN_PITCH = 50.0
ROW_PITCH = 50.0
STRAP_PITCH = 8.0
PAD = 16.0
POINT_OFFSETS = (-6.0, -3.0, 0.0, 3.0, 6.0)
STRAP_WIDTH = 1.8

BEGIN = "# bump sources: written by scripts/bump_sources.py, do not edit"
END = "# end of bump sources"


def bumps(first_x, first_y):
    x = first_x
    while x < DIE[0]:
        y = first_y
        while y < DIE[1]:
            yield x, y
            y += ROW_PITCH
        x += COLUMN_PITCH


def points(rail):
    first_x, first_y, first_strap = RAILS[rail]
    result = []
    for x, y in bumps(first_x, first_y):
        strap = first_strap + STRAP_PITCH * round((x - first_strap) / STRAP_PITCH)
        for offset in POINT_OFFSETS:
            if abs(strap - x) + STRAP_WIDTH / 2 > PAD / 2 or abs(offset) + STRAP_WIDTH / 2 > PAD / 2:
                raise ValueError("a feed point's square leaves the pad")
            result.append((strap, y + offset))
    return result


def block():
    lines = [BEGIN]
    for rail in RAILS:
        entries = [f'["{LAYER}", {x:.1f}, {y:.1f}]' for x, y in points(rail)]
        lines.append(f"sources.{rail} = [")
        for start in range(0, len(entries), 4):
            lines.append("  " + ", ".join(entries[start:start + 4]) + ",")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config", type=pathlib.Path, help="sign-off configuration of the top")
    parser.add_argument("--write", action="store_true", help="replace the list in the configuration")
    args = parser.parse_args()

    text = args.config.read_text()
    pattern = re.compile(re.escape(BEGIN) + r"\n.*?" + re.escape(END) + r"\n", re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        print(f"BUMPS FAIL: {args.config} holds {len(found)} bump source blocks, not one")
        return 1
    wanted = block()
    if args.write:
        args.config.write_text(pattern.sub(lambda _: wanted, text))
        print(f"bump sources written to {args.config}")
        return 0
    if found[0] != wanted:
        print(f"BUMPS FAIL: the bump sources in {args.config} differ from the bump map")
        return 1
    print("BUMPS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
