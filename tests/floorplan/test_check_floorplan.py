#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_floorplan.py")


def mirror_row_one(text):
    return re.sub(r"(- u_tile_r1_l0 afs_tile \+ \w+ \( -?\d+ -?\d+ \)) N", r"\1 FS", text, count=1)


def stat_pin_west(text):
    return re.sub(r"(- stat_valid \+ NET stat_valid .*?\+ (?:PLACED|FIXED) \()\s*\d+ (\d+ \) \w+)", r"\1 0 \2", text, count=1, flags=re.S)


def cell_in_gap(text):
    tiles = {name: (int(x), int(y)) for name, x, y in re.findall(r"- (u_tile_r\d_l\d) afs_tile \+ \w+ \( (\d+) (\d+) \)", text)}
    x = tiles["u_tile_r1_l1"][0] - 1000
    y = tiles["u_tile_r1_l1"][1] + 10000
    return re.sub(r"(- u_reg_file\S* \S+ \+ PLACED \() -?\d+ -?\d+ (\))", rf"\1 {x} {y} \2", text, count=1)


def broken_chain(text):
    return re.sub(r"^(\s*- \S+ )\( PIN scan_in\[16\] \) ", r"\1", text, count=1, flags=re.M)


def tile_pin_north(text):
    top = re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text).group(1)
    return re.sub(r"(- clk \+ NET clk .*?\+ (?:PLACED|FIXED) \( -?\d+ )-?\d+", rf"\g<1>{top}", text, count=1, flags=re.S)


def tile_m6_south(text):
    return re.sub(r"(SPECIALNETS \d+ ;\s*- \S+.*?\+ ROUTED )", r"\1M6 288 + SHAPE STRIPE ( 2000 3000 ) ( 40000 3000 )\n      NEW ",
                  text, count=1, flags=re.S)


def high_layer(config):
    return re.sub(r"MAX_ROUTING_LAYER = \w+", "MAX_ROUTING_LAYER = M8", config)


TILE_CASES = [
    ("tile clk on the north edge", tile_pin_north, "pin sides"),
    ("tile M6 strap in the southern third", tile_m6_south, "keep-outs"),
]

CASES = [
    ("row 1 mirrored", mirror_row_one, None, "orientation"),
    ("stat_valid on the west edge", stat_pin_west, None, "pin sides"),
    ("a register cell in a column gap", cell_in_gap, None, "keep-outs"),
    ("scan_in[16] unconnected", broken_chain, None, "scan"),
    ("top routed up to M8", None, high_layer, "routing layers"),
]


def main():
    parser = argparse.ArgumentParser(description="Show that the floorplan check fails on bad layouts.")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--top-config", default="flow/afs_top/config.mk")
    parser.add_argument("--tile-def")
    args = parser.parse_args()
    design = open(args.top_def).read()
    config = open(args.top_config).read()

    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for title, edit_design, edit_config, rule in CASES:
            def_path = os.path.join(folder, "top.def")
            config_path = os.path.join(folder, "config.mk")
            changed_design = edit_design(design) if edit_design else design
            changed_config = edit_config(config) if edit_config else config
            if changed_design == design and changed_config == config:
                print(f"FAIL {title}: the edit found nothing to change")
                failures += 1
                continue
            open(def_path, "w").write(changed_design)
            open(config_path, "w").write(changed_config)
            result = subprocess.run([sys.executable, CHECK, "--top-def", def_path, "--tile-lef", args.tile_lef,
                                     "--top-config", config_path], capture_output=True, text=True)
            caught = result.returncode != 0 and f": {rule}: " in result.stdout
            print(f"{'PASS' if caught else 'FAIL'} {title}: exit {result.returncode}")
            for line in result.stdout.splitlines():
                if line.startswith("MISS"):
                    print("    " + line)
            failures += 0 if caught else 1
        if args.tile_def:
            tile = open(args.tile_def).read()
            for title, edit, rule in TILE_CASES:
                def_path = os.path.join(folder, "tile.def")
                changed = edit(tile)
                if changed == tile:
                    print(f"FAIL {title}: the edit found nothing to change")
                    failures += 1
                    continue
                open(def_path, "w").write(changed)
                result = subprocess.run([sys.executable, CHECK, "--tile-def", def_path, "--tile-lef", args.tile_lef],
                                        capture_output=True, text=True)
                caught = result.returncode != 0 and f": {rule}: " in result.stdout
                print(f"{'PASS' if caught else 'FAIL'} {title}: exit {result.returncode}")
                for line in result.stdout.splitlines():
                    if line.startswith("MISS"):
                        print("    " + line)
                failures += 0 if caught else 1
    print("BAD INPUTS " + ("CAUGHT" if not failures else "MISSED"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
