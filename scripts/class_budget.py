#!/usr/bin/env python3
"""Setup and hold slack of each path class before and after a metal-only ECO, against the ECO's budgets.

Each class keeps its setup slack within SETUP_ALLOWANCE ps. Hold keeps the base's margin: no class may fall
below the base's worst hold slack (class 'all'), and a class at that margin may lose nothing. The paths through
the cells that the ECO used keep CHANGED_SETUP ps of setup and no less hold than the base's worst hold.
"""

import argparse
import os
import re
import sys

SETUP_ALLOWANCE = 5.0
CHANGED_SETUP = 10.0
CLASS_LINE = re.compile(r"^classes final( hold)? (\S+) slack (-?\d+\.\d) levels")
CHANGED_LINE = re.compile(r"^b1 changed paths setup (-?\d+\.\d) hold (-?\d+\.\d)$")


def fail(message):
    print(f"class budget: FAIL {message}")
    sys.exit(1)


def read_classes(path, hold):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror.lower()}")
    classes = {}
    for line in lines:
        if not line.startswith("classes "):
            continue
        match = CLASS_LINE.match(line)
        if not match:
            fail(f"{path}: unparsed line '{line[:80]}'")
        if bool(match.group(1)) != hold:
            fail(f"{path}: a {'setup' if hold else 'hold'} line among the {'hold' if hold else 'setup'} classes")
        classes[match.group(2)] = float(match.group(3))
    if "all" not in classes:
        fail(f"{path}: no class 'all'")
    return classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before-setup", required=True)
    parser.add_argument("--before-hold", required=True)
    parser.add_argument("--after-setup", required=True)
    parser.add_argument("--after-hold", required=True)
    parser.add_argument("--changed", required=True, help="the ECO's log, with the slack of the changed paths")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    before = {"setup": read_classes(arguments.before_setup, False), "hold": read_classes(arguments.before_hold, True)}
    after = {"setup": read_classes(arguments.after_setup, False), "hold": read_classes(arguments.after_hold, True)}
    try:
        changed = [CHANGED_LINE.match(line) for line in open(arguments.changed).read().splitlines()]
    except OSError as error:
        fail(f"cannot read {arguments.changed}: {error.strerror.lower()}")
    changed = [match for match in changed if match]
    if len(changed) != 1:
        fail(f"{arguments.changed}: {len(changed)} lines of the changed paths' slack, one expected")
    changed_setup, changed_hold = float(changed[0].group(1)), float(changed[0].group(2))

    lines = [f"{'class':<20} {'kind':<5} {'before':>8} {'after':>8} {'change':>8}  verdict"]
    misses = 0
    for kind in ("setup", "hold"):
        for name in sorted(set(before[kind]) | set(after[kind])):
            if name not in after[kind]:
                fail(f"class {name} has no {kind} slack after the ECO")
            if name not in before[kind]:
                lines.append(f"{name:<20} {kind:<5} {'':>8} {after[kind][name]:>8.1f} {'':>8}  new")
                continue
            change = after[kind][name] - before[kind][name]
            if kind == "setup":
                floor = before[kind][name] - SETUP_ALLOWANCE
            else:
                floor = min(before[kind][name], before["hold"]["all"])
            verdict = "kept" if after[kind][name] >= floor - 1e-6 else "MISSED"
            misses += verdict == "MISSED"
            lines.append(f"{name:<20} {kind:<5} {before[kind][name]:>8.1f} {after[kind][name]:>8.1f} {change:>+8.1f}  {verdict}")
    worst_hold = before["hold"]["all"]
    for kind, slack, floor in (("setup", changed_setup, CHANGED_SETUP), ("hold", changed_hold, worst_hold)):
        verdict = "kept" if slack >= floor - 1e-6 else "MISSED"
        misses += verdict == "MISSED"
        lines.append(f"{'changed paths':<20} {kind:<5} {floor:>8.1f} {slack:>8.1f} {'':>8}  {verdict} (floor)")
    lines.append(f"class budget: {'PASS' if misses == 0 else 'FAIL'} ({misses} missed)")
    print("\n".join(lines))
    # the table is the make target, so a failed budget leaves none behind
    if misses:
        if os.path.exists(arguments.out):
            os.remove(arguments.out)
        sys.exit(1)
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
