#!/usr/bin/env python3
"""Checks the spare cell groups of a B0 layout from its final DEF."""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

SPARE = re.compile(r"^spare_g(\d+)_(\w+)$")
COMPONENT = re.compile(r"^- (\S+) (\S+)(?: .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+))?")
PIN = re.compile(r"\( (\S+) (\S+) \)")
REGIONS = [
    ("counters_and_ring_node", ["u_counters.", "u_ring_node."], []),
    ("input_fifo_and_admission", ["u_req_in."], ["u_req_in.port_"]),
    ("age_matrix_and_select", ["u_select."], []),
    ("return_buffer_control", ["u_return_buffer."], ["u_return_buffer.u_rf", "u_return_buffer.resp_data", "u_return_buffer.t4_data"]),
]


def fail(message):
    print(f"check_spares: FAIL ({message})")
    sys.exit(1)


def read_lef(paths):
    masters, sites = {}, {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            fail(f"{path}: {error.strerror.lower()}")
        master = pin = site = None
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "SITE" and len(fields) == 2 and master is None:
                site = fields[1]
            elif fields[0] == "MACRO":
                master = {"name": fields[1], "class": "", "size": None, "pins": {}}
                masters[fields[1]] = master
            elif master is None:
                if site and fields[0] == "SIZE":
                    sites[site] = (float(fields[1]), float(fields[3]))
                elif fields[:2] == ["END", site]:
                    site = None
            elif fields[0] == "CLASS" and pin is None and not master["class"]:
                master["class"] = fields[1]
            elif fields[0] == "SIZE" and pin is None:
                master["size"] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL"}
                master["pins"][fields[1]] = pin
            elif pin is not None and fields[0] == "DIRECTION":
                pin["direction"] = fields[1]
            elif pin is not None and fields[0] == "USE":
                pin["use"] = fields[1]
            elif pin is not None and fields[0] == "END" and len(fields) == 2 and fields[1] in master["pins"]:
                pin = None
            elif fields[:2] == ["END", master["name"]]:
                master = None
    return masters, sites


def section(text, name, path):
    start = re.search(rf"^{name} \d+ ;$", text, re.M)
    end = re.search(rf"^END {name}$", text, re.M)
    if not start or not end or end.start() < start.end():
        fail(f"{path}: no complete {name} section")
    return text[start.end():end.start()]


def statements(body):
    statement = []
    for line in body.splitlines():
        line = line.strip()
        if not line:
            continue
        statement.append(line)
        if line.endswith(";"):
            yield " ".join(statement)
            statement = []
    if statement:
        yield " ".join(statement)


def quantile(values, fraction):
    values = sorted(values)
    return values[int(fraction * (len(values) - 1))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", required=True, help="types and masters of a group")
    parser.add_argument("--banned", required=True)
    parser.add_argument("--halo", type=float, default=1.0, help="macro halo (um)")
    parser.add_argument("--reach", type=float, default=25.0, help="largest distance to a group (um)")
    parser.add_argument("--step", type=float, default=1.0, help="sample pitch (um)")
    args = parser.parse_args()

    masters, sites = read_lef(args.lef)
    try:
        text = Path(args.def_path).read_text()
        types = dict(line.split() for line in Path(args.spares).read_text().splitlines() if line.strip())
        banned = set(Path(args.banned).read_text().split())
    except (OSError, ValueError) as error:
        fail(str(error))
    if not banned:
        fail(f"{args.banned} bans no cell")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M)
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;$", text, re.M)
    if not units or not die:
        fail(f"{args.def_path}: no units or die area")
    units = int(units.group(1))
    die = [int(value) for value in die.groups()]

    # rows
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;$", text, re.M):
        site, x, y, count, step = match.groups()
        if site not in sites:
            fail(f"row site {site} is in no LEF")
        height = round(sites[site][1] * units)
        rows.append((int(x), int(y), int(x) + int(count) * int(step), int(y) + height))
    if not rows:
        fail(f"{args.def_path}: no rows")
    row_y0 = min(row[1] for row in rows)
    row_height = rows[0][3] - rows[0][1]
    spans = defaultdict(list)
    for x0, y0, x1, y1 in rows:
        spans[(y0 - row_y0) // row_height].append((x0, x1))

    # components
    cells = {}
    for statement in statements(section(text, "COMPONENTS", args.def_path)):
        match = COMPONENT.match(statement)
        if not match:
            fail(f"unparsed component: {statement[:80]}")
        name, master, status, x, y, orient = match.groups()
        name = name.replace("\\", "")
        if master not in masters:
            fail(f"{name}: master {master} is in no LEF")
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = None
        if status:
            box = (int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
        cells[name] = (master, status, box)

    # nets and their pins
    pin_nets = {}
    clock_nets = set()
    for statement in statements(section(text, "NETS", args.def_path)):
        if not statement.startswith("- "):
            fail(f"unparsed net: {statement[:80]}")
        name = statement.split()[1].replace("\\", "")
        connections = statement.split(" + ")[0]
        for instance, pin in PIN.findall(connections):
            pin_nets[(instance.replace("\\", ""), pin)] = name
        if "+ USE CLOCK" in statement:
            clock_nets.add(name)

    # keep-outs: macro halos, placement blockages and the bus repeater bands
    halo = round(args.halo * units)
    keepouts = []
    south, north = [], []
    for name, (master, status, box) in cells.items():
        if masters[master]["class"] != "BLOCK" or box is None:
            continue
        keepouts.append(("halo of " + name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
        if box[1] + box[3] < die[1] + die[3]:
            south.append(box[3])
        else:
            north.append(box[1])
    if not south or not north:
        fail("no macro row on each side of the horizontal gap")
    south_top, north_bottom = max(south), min(north)
    for match in re.finditer(r"^\s*- PLACEMENT .*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", text, re.M):
        keepouts.append(("blockage", tuple(int(value) for value in match.groups())))
    gap_first = -(-(south_top - row_y0) // row_height)
    gap_last = (north_bottom - row_y0) // row_height - 1
    buffers = {number: 0 for number in range(gap_first, gap_last + 1)}
    for name, (master, status, box) in cells.items():
        if not master.startswith("BUF") or box is None or name.startswith("spare_"):
            continue
        net = pin_nets.get((name, "Y"))
        if net is None or net in clock_nets:
            continue
        number = (box[1] - row_y0) // row_height
        if number in buffers:
            buffers[number] += 1
    median = sorted(buffers.values())[len(buffers) // 2]
    bands = []
    for number in sorted(number for number, count in buffers.items() if count > 3 * median):
        if bands and number - bands[-1][1] <= 3:
            bands[-1][1] = number
        else:
            bands.append([number, number])
    if not bands:
        fail("no bus repeater band in the horizontal gap")
    for first, last in bands:
        first, last = max(gap_first, first - 1), min(gap_last, last + 1)
        keepouts.append((f"band of rows {first} to {last}", (die[0], row_y0 + first * row_height, die[2], row_y0 + (last + 1) * row_height)))
        print(f"check_spares: band rows {first} to {last}, y {(row_y0 + first * row_height) / units:.2f} to "
              f"{(row_y0 + (last + 1) * row_height) / units:.2f} um")

    # regions of doubled density
    dense = []
    for region, prefixes, excluded in REGIONS:
        xs, ys = [], []
        for name, (master, status, box) in cells.items():
            if box is None or masters[master]["class"] == "BLOCK":
                continue
            if any(name.startswith(prefix) for prefix in prefixes) and not any(name.startswith(prefix) for prefix in excluded):
                xs.append((box[0] + box[2]) // 2)
                ys.append((box[1] + box[3]) // 2)
        if len(xs) < 20:
            fail(f"region {region} has {len(xs)} cells")
        dense.append((region, (quantile(xs, 0.05), quantile(ys, 0.05), quantile(xs, 0.95), quantile(ys, 0.95))))

    # groups: names, types, flavour, bans
    faults = []
    groups = defaultdict(dict)
    for name, (master, status, box) in cells.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match or match.group(2) not in types:
            faults.append(f"{name} is no spare type of the list")
            continue
        group, kind = f"spare_g{match.group(1)}", match.group(2)
        groups[group][kind] = name
        if master != types[kind]:
            faults.append(f"{name} is a {master}, not a {types[kind]}")
        if not master.endswith("_ASAP7_75t_L"):
            faults.append(f"{name} is a {master}, not a low-threshold cell")
        if master in banned:
            faults.append(f"{name} is a {master}, which the late kit bans")
        if box is None:
            faults.append(f"{name} is not placed")
    if not groups:
        fail(f"{args.def_path}: no spare cell")
    for group, members in sorted(groups.items()):
        missing = sorted(set(types) - set(members))
        if missing:
            faults.append(f"{group} lacks {', '.join(missing)}")

    # tie connections and open outputs
    tie_kind = next((kind for kind, master in types.items() if master.startswith("TIELO")), None)
    if tie_kind is None:
        fail(f"{args.spares} names no tie-low cell")
    for group, members in sorted(groups.items()):
        tie_net = f"{group}_tie_net"
        for kind, name in members.items():
            master = cells[name][0]
            for pin, info in masters[master]["pins"].items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = pin_nets.get((name, pin))
                if kind == tie_kind and info["direction"] == "OUTPUT":
                    if net != tie_net:
                        faults.append(f"{name} {pin} drives {net or 'no net'}, not {tie_net}")
                elif info["direction"] == "INPUT":
                    if net != tie_net:
                        faults.append(f"{name} {pin} is on {net or 'no net'}, not {tie_net}")
                elif net is not None:
                    faults.append(f"{name} {pin} drives {net}, but spare outputs stay open")
    for (instance, pin), net in pin_nets.items():
        if net.startswith("spare_") and not instance.startswith(net[:-len("tie_net")]):
            faults.append(f"{instance} {pin} is on the tie net {net}")

    # keep-outs
    for group, members in sorted(groups.items()):
        for name in members.values():
            box = cells[name][2]
            if box is None:
                continue
            for label, (x0, y0, x1, y1) in keepouts:
                if box[0] < x1 and box[2] > x0 and box[1] < y1 and box[3] > y0:
                    faults.append(f"{name} at ({box[0] / units:.2f}, {box[1] / units:.2f}) lies in the {label}")

    # distance from every sample point of the rows to the nearest group's centre
    centres = {}
    for group, members in groups.items():
        boxes = [cells[name][2] for name in members.values() if cells[name][2] is not None]
        if boxes:
            centres[group] = (sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes),
                              sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes))
    step = round(args.step * units)
    dense_reach = args.reach / math.sqrt(2)
    worst = {"placed area": (0.0, None), "doubled regions": (0.0, None)}
    samples = 0
    for y in range(die[1] + step // 2, die[3], step):
        row_spans = spans.get((y - row_y0) // row_height, [])
        for x in range(die[0] + step // 2, die[2], step):
            if any(x0 <= x < x1 for x0, x1 in row_spans):
                samples += 1
                nearest = min(math.hypot(cx - x, cy - y) for cx, cy in centres.values()) / units
                kind = "placed area"
                for region, (rx0, ry0, rx1, ry1) in dense:
                    if rx0 <= x <= rx1 and ry0 <= y <= ry1:
                        kind = "doubled regions"
                if nearest > worst[kind][0]:
                    worst[kind] = (nearest, (x / units, y / units))
    for kind, bound in (("placed area", args.reach), ("doubled regions", dense_reach)):
        distance, point = worst[kind]
        if distance > bound:
            faults.append(f"the point ({point[0]:.1f}, {point[1]:.1f}) of the {kind} lies {distance:.1f} um from the "
                          f"nearest group, over {bound:.1f} um")

    for fault in faults:
        print(f"check_spares: {fault}")
    cells_count = sum(len(members) for members in groups.values())
    summary = (f"{len(groups)} groups, {cells_count} cells, {samples} sample points, worst distance "
               f"{worst['placed area'][0]:.1f} um of {args.reach:.1f}, in the doubled regions "
               f"{worst['doubled regions'][0]:.1f} um of {dense_reach:.1f}")
    if faults:
        fail(f"{len(faults)} faults; {summary}")
    print(f"check_spares: PASS ({summary})")


if __name__ == "__main__":
    main()
