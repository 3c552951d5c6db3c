#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter


def read_banned(path):
    with open(path) as file:
        names = {line.strip() for line in file if line.strip()}
    if not names:
        raise ValueError(f"{path} lists no banned cell")
    return names


def netlist_masters(path):
    # one instance a statement: MASTER NAME ( ... );
    masters = Counter()
    module = False
    with open(path) as file:
        text = file.read()
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "module":
            module = True
            continue
        if words[0] in ("endmodule", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        match = re.match(r"\s*(?:endmodule\s+)?([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match:
            masters[match.group(1)] += 1
    if not module or not masters:
        raise ValueError(f"{path}: no module with instances")
    return masters


def def_masters(path):
    masters = Counter()
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                continue
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                if len(words) < 3:
                    raise ValueError(f"{path}: unparsed component line: {line.strip()}")
                masters[words[2]] += 1
    if not masters:
        raise ValueError(f"{path}: no COMPONENTS")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Count instances of the late kit's banned cells.")
    parser.add_argument("--banned", required=True, help="cell names, one a line")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    try:
        banned = read_banned(args.banned)
        found = {"netlist": netlist_masters(args.netlist), "DEF": def_masters(args.def_file)}
    except (OSError, ValueError) as error:
        print(f"check_banned: {error}")
        print("check_banned: FAIL")
        return 1

    faults = 0
    for view, masters in found.items():
        instances = sum(masters.values())
        hits = {name: count for name, count in masters.items() if name in banned}
        for name, count in sorted(hits.items()):
            print(f"{view}: {count} instances of the banned cell {name}")
            faults += count
        print(f"{view}: {instances} instances, {sum(hits.values())} of banned cells")
    if faults:
        print("check_banned: FAIL")
        return 1
    print(f"check_banned: PASS ({len(banned)} banned cells)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
