#!/usr/bin/env python3
"""Judge the crosstalk bound runs of flow/scripts/crosstalk_bound.tcl against their targets and sign-off."""
import argparse
import json
import math
import os
import re
import sys

LEVELS = ("afs_tile", "afs_top", "flat")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
STAGES = ("reference", "bound", "factor1")
TARGET = {"SS": ("setup", "late"), "FF": ("hold", "early")}
FLAT_CORNER = {"SS": "slow", "FF": "fast"}

failures = []
misses = []


def fail(message):
    failures.append(message)
    print(f"CROSSTALK FAIL: {message}")


def read_pending(path):
    """Rows crosstalk:LEVEL:MODE:CORNER of the project's pending list, each a bound that is not met yet."""
    pending = {}
    if not path:
        return pending
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the pending list {path}: {error}")
        return pending
    for number, line in enumerate(lines, 1):
        fields = line.split(None, 1)
        if not fields or not fields[0].startswith("crosstalk:"):
            continue
        key = fields[0].split(":")[1:]
        if len(key) != 3 or key[0] not in LEVELS or key[1] not in MODES or key[2] not in CORNERS or len(fields) < 2:
            fail(f"pending list line {number} is no crosstalk:LEVEL:MODE:CORNER row with a reason: {line}")
            continue
        pending[tuple(key)] = fields[1].strip()
    return pending


def tail(path, count=3):
    try:
        with open(path) as log:
            return " | ".join(line.strip() for line in log.readlines()[-count:])
    except OSError:
        return f"no log {path}"


def slack(text):
    if text == "inf":
        return math.inf
    value = float(text)
    return math.inf if abs(value) > 1e20 else value


def read_result(path, label):
    """Fields of one run's result file, or None where the run left no complete one."""
    try:
        lines = open(path).read().splitlines()
    except OSError:
        return None
    result = {"references": [], "missed_drivers": []}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            if fields[:1] == ["run"]:
                result["run"] = " ".join(fields[1:])
            elif fields[:1] == ["unannotated"] and len(fields) == 10:
                keys = fields[0::2]
                if keys != ["unannotated", "partial", "missed", "tie", "unloaded"]:
                    raise ValueError
                result["annotation"] = dict(zip(keys, map(int, fields[1::2])))
            elif fields[:1] == ["missed"] and len(fields) == 2:
                result["missed_drivers"].append(fields[1])
            elif fields[:1] == ["reference"] and len(fields) == 7:
                result["references"].append((fields[1], fields[2], float(fields[4]), float(fields[6])))
            elif fields[:1] in (["setup"], ["hold"]) and len(fields) == 5:
                result[fields[0]] = (slack(fields[1]), int(fields[2]), fields[3], fields[4])
            elif fields[:1] in (["output_setup"], ["output_hold"]) and len(fields) == 2:
                result[fields[0]] = slack(fields[1])
            elif fields[:1] == ["seconds"] and len(fields) == 2:
                result["seconds"] = int(fields[1])
            elif fields == ["end"] and number == len(lines):
                result["end"] = True
            else:
                raise ValueError
        except ValueError:
            fail(f"{label}: cannot read line {number} of {path}: {line!r}")
            return None
    for key in ("run", "annotation", "setup", "hold", "output_setup", "output_hold", "seconds", "end"):
        if key not in result:
            fail(f"{label}: {path} has no {key} line")
            return None
    if result["run"] != label:
        fail(f"{path} holds run {result['run']!r}, not {label!r}")
        return None
    return result


def constraint_lines(path):
    """The lines of a written constraints file without its comments, or None."""
    try:
        return [line for line in open(path).read().splitlines() if not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
        return None


def signoff_figures(signoff, level):
    path = os.path.join(signoff, level, "report.json")
    try:
        figures = json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read sign-off figures from {path}: {error}")
        return None
    return figures


def flat_figures(flat, mode):
    """{corner: (setup, hold)} in ps from the flat timing's summary of one mode."""
    path = os.path.join(flat, f"{mode}.summary.txt")
    found = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the flat timing's figures: {error}")
        return None
    for line in lines:
        match = re.fullmatch(rf"{mode} (slow|fast) setup (\S+) ps hold (\S+) ps", line.strip())
        if not match:
            fail(f"cannot read line {line!r} of {path}")
            return None
        found[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if set(found) != {"slow", "fast"}:
        fail(f"{path} lacks a corner")
        return None
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--tolerance", type=float, default=0.1)
    parser.add_argument("--flat-tolerance", type=float, default=0.1)
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=list(LEVELS))
    parser.add_argument("--pending", help="pending list whose crosstalk rows name bounds not met yet")
    args = parser.parse_args()
    pending = read_pending(args.pending)

    # parasitic copies
    copies = sorted(name for name in os.listdir(args.out) if name.endswith(".spef"))
    for name in sorted(os.listdir(args.out)):
        if name.endswith(".failed") and ".miller" in name:
            fail(f"no Miller copy {name[:-7]}.spef: {tail(os.path.join(args.out, name[:-7] + '.log'))}")
    for name in copies:
        log = os.path.join(args.out, name[:-5] + ".log")
        if not re.search(r"nets, \d+ coupling capacitors grounded at factor", tail(log, 1)):
            fail(f"Miller copy {name} did not finish: {tail(log)}")

    rows = []
    for level in args.levels:
        reference = None if level == "flat" else signoff_figures(args.signoff, level)
        for mode in MODES:
            flat = flat_figures(args.flat, mode) if level == "flat" else None
            for corner in CORNERS:
                results = {}
                for stage in STAGES:
                    label = f"{level} {mode} {corner} {stage}"
                    stem = os.path.join(args.out, f"{level}.{mode}.{corner}.{stage}")
                    if os.path.exists(stem + ".failed"):
                        fail(f"{label} run failed: {tail(stem + '.log')}")
                        continue
                    result = read_result(stem + ".result.txt", label)
                    if result is None:
                        if not os.path.exists(stem + ".result.txt"):
                            fail(f"{label} wrote no result: {tail(stem + '.log')}")
                        continue
                    results[stage] = result
                    annotation = result["annotation"]
                    if annotation["missed"] or annotation["partial"]:
                        fail(f"{label}: {annotation['missed']} drivers without parasitics and {annotation['partial']} "
                             f"partly annotated, among them {' '.join(result['missed_drivers'][:5])} "
                             f"({stem}.annotation.txt)")
                    if annotation["unannotated"] != annotation["missed"] + annotation["tie"] + annotation["unloaded"]:
                        fail(f"{label}: the unannotated drivers do not add up ({stem}.annotation.txt)")
                    for check in ("setup", "hold"):
                        if math.isinf(result[check][0]):
                            fail(f"{label}: no {check} path (worst slack infinite)")

                if level == "flat":
                    # The flat runs and the flat timing read the port budgets that the flat timing
                    # wrote; they must be the budgets that the top's own run wrote and timed
                    # against sign-off.
                    budgets = os.path.join(args.flat, f"{mode}.{corner}.budgets.outside.sdc")
                    top_budgets = os.path.join(args.out, f"afs_top.{mode}.{corner}.reference.outside.sdc")
                    if "afs_top" not in args.levels:
                        fail(f"flat {mode} {corner}: the port budgets need the top's run, which was not asked for")
                    else:
                        flat_lines, top_lines = constraint_lines(budgets), constraint_lines(top_budgets)
                        if flat_lines is not None and top_lines is not None and flat_lines != top_lines:
                            fail(f"flat {mode} {corner}: the port budgets {budgets} differ from the top's {top_budgets}")

                check, side = TARGET[corner]
                row = {"level": level, "mode": mode, "corner": corner, "check": check, "side": side}
                bound = results.get("bound")
                if bound:
                    value, ends, start, end = bound[check]
                    row.update(bound=value, ends=ends, start=start, end=end)
                    print(f"{level} {mode} {corner} {side} {check} {value:.1f} ps ({ends} ends below 0)")
                    missed = not math.isinf(value) and value < 0
                    message = (f"{level} {mode} {corner} {side} {check} slack {value:.1f} ps, {ends} ends below 0, "
                               f"worst {start} to {end}")
                    if missed and (level, mode, corner) in pending:
                        misses.append(message)
                        print(f"CROSSTALK PENDING: {message} ({pending[(level, mode, corner)]})")
                    elif missed:
                        fail(message)
                    elif (level, mode, corner) in pending:
                        fail(f"pending row crosstalk:{level}:{mode}:{corner} stands, but the bound is met")

                factor1 = results.get("factor1")
                if factor1:
                    if level == "flat":
                        if flat is None:
                            continue
                        expected = dict(zip(("setup", "hold"), flat[FLAT_CORNER[corner]]))
                        tolerance, source = args.flat_tolerance, "flat timing"
                    else:
                        if reference is None:
                            continue
                        try:
                            expected = {name: reference[f"{name}_slack_{mode}_{corner}_ns"] * 1000
                                        for name in ("setup", "hold")}
                        except KeyError as error:
                            fail(f"sign-off figures of {level} lack {error}")
                            continue
                        tolerance, source = args.tolerance, "sign-off"
                    if level == "flat" and "reference" in results:
                        for name in ("setup", "hold"):
                            own = results["reference"][name][0]
                            if abs(factor1[name][0] - own) > args.tolerance:
                                fail(f"flat {mode} {corner} factor 1 {name} {factor1[name][0]:.4f} ps differs from "
                                     f"{own:.4f} ps with sign-off's parasitics by more than {args.tolerance} ps")
                    for name in ("setup", "hold"):
                        got = factor1[name][0]
                        row[f"factor1_{name}"] = got
                        row[f"expected_{name}"] = expected[name]
                        if math.isinf(got) or abs(got - expected[name]) > tolerance:
                            fail(f"{level} {mode} {corner} factor 1 {name} {got:.4f} ps differs from {source}'s "
                                 f"{expected[name]:.4f} ps by more than {tolerance} ps")
                    row["source"] = source
                rows.append(row)

    # summary table
    table = os.path.join(args.out, "summary.txt")
    columns = "{:<9} {:<6} {:<6} {:<12} {:>9} {:>5} {:>10} {:>10} {:>10} {:>10}  {}"
    with open(table, "w") as out:
        out.write(columns.format("level", "mode", "corner", "bound", "slack_ps", "ends", "f1_setup", "ref_setup",
                                 "f1_hold", "ref_hold", "worst path") + "\n")
        for row in rows:
            def number(key):
                return f"{row[key]:.1f}" if key in row else "-"
            def fine(key):
                return f"{row[key]:.4f}" if key in row else "-"
            out.write(columns.format(row["level"], row["mode"], row["corner"], f"{row['side']} {row['check']}",
                                     number("bound"), row.get("ends", "-"), fine("factor1_setup"),
                                     fine("expected_setup"), fine("factor1_hold"), fine("expected_hold"),
                                     f"{row.get('start', '-')} -> {row.get('end', '-')}") + "\n")
    print(f"summary in {table}")
    if len(rows) != len(args.levels) * len(MODES) * len(CORNERS):
        fail(f"{len(rows)} of {len(args.levels) * len(MODES) * len(CORNERS)} level, mode and corner runs judged")
    if failures:
        print(f"CROSSTALK FAIL: {len(failures)} failures")
        return 1
    if misses:
        print(f"CROSSTALK OPEN: {len(misses)} bounds not met, each on the pending list")
        return 0
    print("CROSSTALK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
