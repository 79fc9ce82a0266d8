#!/usr/bin/env python3
"""Manifest of the hand-off folder.

A view that is absent fails unless it is listed as not written, with its reason, and so does a
file that no entry names, or a copy of a layout stream or tile view that differs from the file
that the sign-off command judged (the input checksums in its reports).
"""
import argparse
import datetime
import hashlib
import json
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")

# name, level, corner or mode, contents, which run writes it
VIEWS = [
    ("afs_top.gds", "afs_top", "-", "layout, with the sixteen tiles merged and the SRAMs as empty cells", "signoff"),
    ("afs_tile.gds", "afs_tile", "-", "layout", "signoff"),
    ("afs_top.lef", "afs_top", "-", "abstract: pins, and each layer that holds a shape covered whole", "handoff"),
    ("afs_tile.lef", "afs_tile", "-", "abstract: pins, routed shapes by layer, M6 south of y = 10.53 um open",
     "signoff"),
    ("afs_top.v", "afs_top", "-", "routed netlist with scan, tiles and SRAMs as instances", "signoff"),
    ("afs_tile.v", "afs_tile", "-", "routed netlist with scan", "signoff"),
    ("afs_top.spef", "afs_top", "slow, typical, fast",
     "parasitics of the routed top, the sign-off command's extraction (the kit has one rule set)", "signoff"),
    ("afs_tile.spef", "afs_tile", "slow, typical, fast",
     "parasitics of the routed tile, the sign-off command's extraction (the kit has one rule set)", "signoff"),
    ("afs_top_func.sdc", "afs_top", "func", "constraints as committed (they read the sign-off helper at_mean_arrival)",
     "handoff"),
    ("afs_top_shift.sdc", "afs_top", "shift", "constraints as committed (they read the sign-off helper at_mean_arrival)",
     "handoff"),
    ("afs_top_func.resolved.sdc", "afs_top", "func", "constraints as read on the routed top at the slow corner, "
     "reference registers named", "handoff"),
    ("afs_top_shift.resolved.sdc", "afs_top", "shift", "constraints as read on the routed top at the slow corner, "
     "reference registers named", "handoff"),
    ("afs_tile.sdc", "afs_tile", "func, shift", "constraints as committed; TIMING_MODE chooses the mode", "handoff"),
    ("afs_tile_func.resolved.sdc", "afs_tile", "func", "constraints as read on the routed tile at the slow corner, "
     "reference registers named", "handoff"),
    ("afs_tile_shift.resolved.sdc", "afs_tile", "shift", "constraints as read on the routed tile at the slow corner, "
     "reference registers named", "handoff"),
    ("afs_top_scan_chains.txt", "afs_top", "shift", "the twenty chains traced through both netlists: ports, length, "
     "inversion, flops in shift order", "handoff"),
    ("afs_top_flow_scan_chains.txt", "afs_top", "shift", "the layout flow's list of the top's own chains 16 to 19",
     "signoff"),
    ("afs_tile_flow_scan_chains.txt", "afs_tile", "shift", "the layout flow's list of the tile's chains 0 to 3",
     "signoff"),
    ("afs_top_pins.tsv", "afs_top", "-", "signal pins: direction, side, order along the side, layer, centre",
     "handoff"),
    ("afs_tile_pins.tsv", "afs_tile", "-", "signal pins: direction, side, order along the side, layer, centre",
     "handoff"),
    ("afs_top_view_check.txt", "afs_top", "slow, fast", "the top's Liberty against the routed top's port timing",
     "handoff"),
]
for corner in CORNERS:
    VIEWS.append((f"afs_top_{corner}.lib", "afs_top", corner,
                  "timing view, mode func, written from the sign-off command's parasitics, the block's derates held "
                  "in its check arcs, inputs of a gate on one net timed one by one as sign-off times them", "handoff"))
    VIEWS.append((f"afs_tile_{corner}.lib", "afs_tile", corner,
                  "timing view, mode func, without derates, as the top was built and signed off with", "signoff"))

# views above that a run may leave unwritten, with the reason; none at present
MISSING = {}
# views that the flow does not write, with the reason
NOT_WRITTEN = [
    ("Liberty in mode shift", "afs_top, afs_tile",
     "not written: the timing views model mode func; shift runs at 10 ns, and its constraints are delivered"),
    ("SPEF for each corner apart", "afs_top, afs_tile",
     "not written: the kit gives one extraction rule set, so one SPEF serves all three corners"),
    ("SRAM layout", "fakeram_256x64",
     "not written: the kit gives fakeram_256x64 no layout, so the GDS holds an empty cell of that name for the "
     "chip's SRAM layout"),
]

# hand-off files that are byte copies of what the sign-off command judged
JUDGED = {
    "afs_top.gds": ("afs_top", "build/afs_top/orfs/results/asap7/afs_top/base/6_final.gds"),
    "afs_tile.gds": ("afs_tile", "build/afs_tile/orfs/results/asap7/afs_tile/base/6_final.gds"),
    "afs_tile.lef": ("afs_top", "build/afs_tile/views/afs_tile.lef"),
    "afs_tile_slow.lib": ("afs_top", "build/afs_tile/views/afs_tile_slow.lib"),
    "afs_tile_typical.lib": ("afs_top", "build/afs_tile/views/afs_tile_typical.lib"),
    "afs_tile_fast.lib": ("afs_top", "build/afs_tile/views/afs_tile_fast.lib"),
}


def fail(message):
    print(f"MANIFEST FAIL: {message}")
    sys.exit(2)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], check=True, capture_output=True, text=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], check=True,
                                capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git can't name the commit: {error}")
    return head + (" with uncommitted changes" if status.strip() else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--dir", required=True, help="the hand-off folder")
    parser.add_argument("--signoff-run", required=True, help="the stamp that make signoff writes")
    parser.add_argument("--signoff-out", required=True, help="the sign-off command's output folder")
    args = parser.parse_args()

    folder = Path(args.dir)
    stamp = Path(args.signoff_run)
    if not stamp.is_file() or not stamp.read_text().strip():
        fail(f"no stamp of the make signoff run at {stamp}")
    signoff_run = " ".join(stamp.read_text().split())
    if "exit 0" not in signoff_run:
        fail(f"the make signoff run did not pass: {signoff_run}")
    handoff_run = "make handoff, " + datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    head = commit()

    judged = {}
    for level in ("afs_tile", "afs_top"):
        report = Path(args.signoff_out) / level / "report.json"
        if not report.is_file():
            fail(f"no sign-off report {report}")
        data = json.loads(report.read_text())
        if data.get("verdict") != "PASS":
            fail(f"{report} gives {data.get('verdict')}, not PASS")
        judged[level] = data.get("inputs", {})

    rows = []
    missing = []
    named = set()
    for name, level, corner, contents, run in VIEWS:
        named.add(name)
        path = folder / name
        if not path.is_file():
            if name in MISSING:
                missing.append((name, level, MISSING[name]))
                continue
            fail(f"{name} is not in {folder}")
        if path.stat().st_size == 0:
            fail(f"{name} is empty")
        checksum = sha256(path)
        if name in JUDGED:
            report_level, source = JUDGED[name]
            recorded = judged[report_level].get(source)
            if recorded is None:
                fail(f"the {report_level} sign-off report lists no input {source}")
            if recorded != checksum:
                fail(f"{name} differs from {source} as the {report_level} sign-off judged it")
        made_by = signoff_run if run == "signoff" else handoff_run
        rows.append((name, level, corner, contents, made_by, checksum))

    extra = sorted(path.name for path in folder.iterdir() if path.name not in named and path.name != "manifest.tsv")
    if extra:
        fail(f"files that the manifest does not name: {' '.join(extra)}")

    with open(folder / "manifest.tsv", "w") as handle:
        handle.write("# Merula-AFS hand-off views, written by scripts/handoff_manifest.py\n")
        handle.write(f"# commit {head}\n")
        handle.write(f"# layout and sign-off: {signoff_run}\n")
        handle.write(f"# views written here: {handoff_run}\n")
        handle.write("file\tlevel\tcorner or mode\tcontents\trun\tsha256\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
        for name, level, reason in missing:
            handle.write(f"{name}\t{level}\t-\tmissing: {reason}\t-\t-\n")
        for name, level, reason in NOT_WRITTEN:
            handle.write(f"{name}\t{level}\t-\t{reason}\t-\t-\n")
    print(f"manifest: {len(rows)} files, {len(missing) + len(NOT_WRITTEN)} views listed as not written; "
          f"commit {head}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
