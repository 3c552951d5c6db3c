#!/usr/bin/env python3
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);?\s*$")
PLACED = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    die = None
    pins = {}
    cells = {}
    section = None
    pin_name = None
    pending = ""
    with open(path) as file:
        for line in file:
            if line.startswith("DIEAREA"):
                die = line.strip()
            elif line.startswith("PINS "):
                section = "pins"
            elif line.startswith("END PINS"):
                section = None
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif section == "pins":
                text = line.strip()
                if text.startswith("- "):
                    pin_name = text.split()[1]
                    pins[pin_name] = []
                if pin_name is None:
                    raise ValueError(f"{path}: pin text before any pin: {text}")
                pins[pin_name].append(text)
            elif section == "components":
                pending += line
                if ";" not in line:
                    continue
                match = COMPONENT.match(" ".join(pending.split()))
                pending = ""
                if not match:
                    raise ValueError(f"{path}: unparsed component: {line.strip()}")
                name, master, rest = match.groups()
                place = PLACED.search(rest)
                cells[name] = (master, place.groups() if place else None)
    if die is None or not pins or not cells:
        raise ValueError(f"{path}: no DIEAREA, PINS or COMPONENTS")
    return die, pins, cells


def main():
    parser = argparse.ArgumentParser(description="Compare the ECO's DEF with the frozen layout's.")
    parser.add_argument("--start", required=True, help="DEF of the frozen layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO")
    parser.add_argument("--macros", default=r"^fake(ram|regfile)", help="masters of the macros")
    parser.add_argument("--fill", default=r"^(FILLER|DECAP)", help="masters of fill, left out of the count")
    args = parser.parse_args()

    try:
        start = read_def(args.start)
        eco = read_def(args.eco)
    except (OSError, ValueError) as error:
        print(f"check_unchanged: {error}")
        print("check_unchanged: FAIL")
        return 1

    faults = []
    if start[0] != eco[0]:
        faults.append(f"outline: {start[0]} became {eco[0]}")
    for name in sorted(set(start[1]) | set(eco[1])):
        if start[1].get(name) != eco[1].get(name):
            faults.append(f"pin {name} differs")
    macros = re.compile(args.macros)
    fill = re.compile(args.fill)
    macro_count = 0
    changes = {"added": 0, "removed": 0, "resized": 0, "moved": 0}
    for name in sorted(set(start[2]) | set(eco[2])):
        before = start[2].get(name)
        after = eco[2].get(name)
        master = (before or after)[0]
        if macros.search(master):
            macro_count += 1
            if before != after:
                faults.append(f"macro {name} {before} became {after}")
            continue
        if fill.search(master):
            continue
        if before is None:
            changes["added"] += 1
        elif after is None:
            changes["removed"] += 1
        else:
            if before[0] != after[0]:
                changes["resized"] += 1
            if before[1] != after[1]:
                changes["moved"] += 1
    if macro_count == 0:
        faults.append("no macro found")

    for fault in faults:
        print(f"check_unchanged: {fault}")
    print(f"outline, {len(start[1])} pins and {macro_count} macros compared; cells added {changes['added']}, "
          f"removed {changes['removed']}, resized {changes['resized']}, moved {changes['moved']}")
    if faults:
        print("check_unchanged: FAIL")
        return 1
    print("check_unchanged: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
