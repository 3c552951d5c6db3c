#!/usr/bin/env python3
"""Nets that an ECO added, removed or rewired, from the start's DEF and the final DEF.

A net is rewired when the set of its routed shapes and vias differs. With the ECO's own change list, the
rewired nets that the list leaves out are counted and named too.
"""

import argparse
import re
import sys

NET_START = re.compile(r"^- (\S+)")


def fail(message):
    print(f"net_changes: {message}")
    sys.exit(1)


def read_nets(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror.lower()}")
    header = re.search(r"^NETS (\d+) ;$", text, re.M)
    end = re.search(r"^END NETS$", text, re.M)
    if not header or not end or end.start() < header.end():
        fail(f"{path}: no complete NETS section")
    nets = {}
    statement = []
    for number, line in enumerate(text[header.end():end.start()].splitlines(), start=1):
        line = line.strip()
        if not line:
            continue
        if not statement and not NET_START.match(line):
            fail(f"{path}: unparsed line {number} of the NETS section: {line[:80]}")
        statement.append(line)
        if line.endswith(";"):
            name = NET_START.match(statement[0]).group(1)
            body = " ".join(statement)
            routed = body.find("+ ROUTED")
            shapes = body[routed + len("+ ROUTED"):].rstrip(" ;").split(" NEW ") if routed >= 0 else []
            nets[name] = frozenset(shape.strip() for shape in shapes)
            statement = []
    if statement:
        fail(f"{path}: the last net statement has no end")
    if len(nets) != int(header.group(1)):
        fail(f"{path}: NETS says {header.group(1)} nets, {len(nets)} read")
    return nets


def read_listed(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror.lower()}")
    listed = set()
    for line in lines:
        kind, _, name = line.partition(" ")
        if kind not in {"added", "replaced", "resized", "moved", "removed", "rerouted"} or not name:
            fail(f"{path}: unparsed line: {line[:80]}")
        if kind == "rerouted":
            listed.add(name.replace("\\", ""))
    return listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--changes", help="the ECO's change list, with its rerouted nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = read_nets(args.start)
    final = read_nets(args.final)
    removed = sorted(name for name in start if name not in final)
    added = sorted(name for name in final if name not in start)
    rewired = sorted(name for name in start if name in final and start[name] != final[name])

    lines = [f"removed {name}" for name in removed] + [f"added {name}" for name in added]
    lines += [f"rewired {name}" for name in rewired]
    summary = [f"nets added {len(added)}", f"nets removed {len(removed)}", f"nets rewired {len(rewired)}",
               f"nets changed {len(added) + len(removed) + len(rewired)}"]
    # layers whose shapes changed, a via counted on its cut layer
    layers = {}
    for name in added + removed + rewired:
        for shape in start.get(name, frozenset()) ^ final.get(name, frozenset()):
            words = shape.split()
            via = next((word for word in words[1:] if re.fullmatch(r"VIA(\d)(\d)", word)), None)
            layer = f"V{via[3]}" if via else words[0]
            if not via and any(re.fullmatch(r"via\S*|VIA\S*", word) for word in words[1:]):
                layer = words[0] + "+via"
            layers[layer] = layers.get(layer, 0) + 1
    summary.append("layers changed " + (" ".join(f"{layer}:{count}" for layer, count in sorted(layers.items())) or "none"))
    if args.changes:
        listed = read_listed(args.changes)
        changed = {name.replace("\\", "") for name in added + rewired}
        unlisted = sorted(name for name in rewired if name.replace("\\", "") not in listed)
        stray = sorted(listed - changed)
        lines += [f"rewired_unlisted {name}" for name in unlisted]
        lines += [f"listed_unchanged {name}" for name in stray]
        summary += [f"rewired and not in the change list {len(unlisted)}",
                    f"in the change list and unchanged {len(stray)}"]
    with open(args.out, "w") as out:
        out.write("\n".join(lines + summary) + "\n")
    for line in summary:
        print(f"net_changes: {line}")


if __name__ == "__main__":
    main()
