#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"b1_splice: FAIL {message}")
    sys.exit(1)


def net_entries(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        fail(f"{path}: no complete NETS section")
    entries = re.findall(r"^    - (\S+) .*?;\n", match.group(2), re.M | re.S)
    bodies = re.findall(r"^    - \S+ .*?;\n", match.group(2), re.M | re.S)
    if len(entries) != int(match.group(1)):
        fail(f"{path}: NETS says {match.group(1)} nets, {len(entries)} read")
    return text, match, dict(zip(entries, bodies)), entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="the patched DEF, touched nets unrouted")
    parser.add_argument("--routed", required=True, help="the routing session's DEF")
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.touched) as handle:
        touched = [line.strip() for line in handle if line.strip()]
    if not touched:
        fail("no touched net listed")
    text, match, patched, order = net_entries(arguments.patched)
    _, _, routed, _ = net_entries(arguments.routed)
    def connections(body):
        return sorted(re.findall(r"\( (\S+ \S+) \)", body.split("+ ROUTED")[0]))
    spliced = 0
    for name in touched:
        key = name.replace("[", "\\[").replace("]", "\\]") if name not in patched else name
        if key not in patched:
            fail(f"touched net {name} is not in the patched DEF")
        if key not in routed:
            fail(f"touched net {name} is not among the routing session's nets")
        if connections(patched[key]) != connections(routed[key]):
            fail(f"touched net {name} has other pins in the routing session")
        if "+ ROUTED" not in routed[key] and len(connections(routed[key])) > 1:
            fail(f"touched net {name} of {len(connections(routed[key]))} pins is unrouted")
        patched[key] = routed[key]
        spliced += 1
    body = "".join(patched[name] for name in order)
    with open(arguments.out, "w") as handle:
        handle.write(text[:match.start(2)] + body + text[match.end(2):])
    print(f"b1_splice: {spliced} nets spliced into {arguments.out}")


if __name__ == "__main__":
    main()
