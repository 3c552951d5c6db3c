#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import ReadError, lef_files, port_bits, read_def, read_lef, read_netlist
from scan_chains import BUFFER, CLOCK_GATE, INVERTER, Design

HOLD_CELL = re.compile(r"^hold\d+$")
SCAN_FLOP = re.compile(r"^SDFH")
FLOP = re.compile(r"^(SDF|DFF)")
TIE = re.compile(r"^TIE(HI|LO)")
MACRO_GROUPS = {
    "addr_in": "address", "raddr_in": "address", "waddr_in": "address",
    "wd_in": "data", "wdata_in": "data", "wmask_in": "data",
    "ce_in": "enable", "we_in": "enable", "ren_in": "enable", "wen_in": "enable",
}
MACRO_CLOCK_PINS = ("clk", "rclk", "wclk")
RELATIONS = ["same leaf", "same gate", "both ungated", "gated and ungated", "different gates", "other clock"]
SEARCH_LEVELS = 40


class Layout:
    def __init__(self, def_path, netlist_path, lef_paths):
        self.netlist = read_netlist(netlist_path)
        self.masters = read_lef(lef_paths)
        self.design = Design(self.netlist, self.masters)
        self.placed = read_def(def_path)
        self.units = self.placed.units
        # the DEF escapes the brackets of bus bits in instance names
        self.components = {name.replace("\\", ""): entry for name, entry in self.placed.components.items()}
        self.output_nets = {}
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                for bit in port_bits(self.netlist, port):
                    self.output_nets[self.design.resolve(bit)] = bit
        self.clock_memo = {}

        # the netlist and the DEF must hold the same hold cells
        in_netlist = {name: master for name, (master, _) in self.netlist.instances.items() if HOLD_CELL.match(name)}
        in_def = {name: entry[0] for name, entry in self.components.items() if HOLD_CELL.match(name)}
        if in_netlist != in_def:
            only_netlist = sorted(set(in_netlist) - set(in_def))
            only_def = sorted(set(in_def) - set(in_netlist))
            changed = sorted(name for name in set(in_def) & set(in_netlist) if in_def[name] != in_netlist[name])
            raise ReadError(f"hold cells differ between netlist and DEF: {len(only_netlist)} only in the netlist, "
                            f"{len(only_def)} only in the DEF, {len(changed)} of another master "
                            f"(such as {(only_netlist + only_def + changed)[0]})")
        if not in_netlist:
            raise ReadError("no hold cells in the netlist")
        self.hold_cells = in_netlist

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def centre(self, instance):
        entry = self.components.get(instance)
        if entry is None or entry[2] is None:
            raise ReadError(f"instance {instance} is not placed in the DEF")
        master = self.masters[entry[0]]
        return (entry[2] / self.units + master.width / 2, entry[3] / self.units + master.height / 2)

    def pin_net(self, instance, pin):
        net = self.design.pin_net(instance, pin)
        if net is None or net.startswith("1'b"):
            return None
        return net

    def output_net(self, instance):
        cell = self.masters[self.master(instance)]
        outputs = [pin for pin, direction in cell.pins.items() if direction == "OUTPUT"]
        nets = [self.pin_net(instance, pin) for pin in outputs]
        nets = [net for net in nets if net is not None]
        if len(nets) != 1:
            raise ReadError(f"{instance}: {len(nets)} connected outputs, so its fan-out cannot be traced")
        return nets[0]

    # clock tree position of a clock pin: leaf net, nearest clock gate, port and depth
    def clock_position(self, instance, pin):
        net = self.pin_net(instance, pin)
        if net is None:
            raise ReadError(f"{instance}/{pin} has no clock net")
        if net in self.clock_memo:
            return self.clock_memo[net]
        leaf = net
        gate = None
        depth = 0
        for _ in range(64):
            driver = self.design.drivers.get(net)
            if driver is None:
                raise ReadError(f"clock net {net} of {instance} has no driver")
            cell, driver_pin = driver
            if cell == "PORT":
                position = (leaf, gate, driver_pin, depth)
                self.clock_memo[leaf] = position
                return position
            master = self.master(cell)
            depth += 1
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.pin_net(cell, "A")
            elif CLOCK_GATE.match(master):
                if gate is None:
                    gate = cell
                net = self.pin_net(cell, "CLK")
            else:
                raise ReadError(f"clock of {instance} passes through {master} {cell}")
            if net is None:
                raise ReadError(f"clock of {instance} is open at {cell}")
        raise ReadError(f"clock of {instance} does not reach a port")

    def clock_pin(self, instance):
        master = self.master(instance)
        if FLOP.match(master):
            return "CLK"
        for pin in MACRO_CLOCK_PINS:
            if pin in self.masters[master].pins:
                return pin
        raise ReadError(f"{instance} ({master}) has no clock pin")

    def is_buffer(self, instance):
        master = self.master(instance)
        return bool(BUFFER.match(master) or INVERTER.match(master))

    # the first hold cell of a chain has no hold cell behind it, other buffers aside
    def is_head(self, cell):
        net = self.pin_net(cell, "A")
        for _ in range(64):
            if net is None:
                raise ReadError(f"{cell}: input is open, so its chain cannot be traced")
            driver = self.design.drivers.get(net)
            if driver is None:
                raise ReadError(f"{cell}: input net {net} has no driver, so its chain cannot be traced")
            if driver[0] == "PORT":
                return True
            if driver[0] in self.hold_cells:
                return False
            if not self.is_buffer(driver[0]):
                return True
            net = self.pin_net(driver[0], "A")
        raise ReadError(f"{cell}: no start found behind it")

    # endpoints behind a chain of hold cells, through other buffers too
    def fan_out(self, head):
        cells = []
        endpoints = []
        pending = [head]
        seen = set()
        while pending:
            cell = pending.pop()
            if cell in seen:
                raise ReadError(f"{cell} is reached twice from {head}")
            seen.add(cell)
            if cell in self.hold_cells:
                cells.append(cell)
            net = self.output_net(cell)
            loads = self.design.loads.get(net, [])
            if not loads and net not in self.output_nets:
                raise ReadError(f"{cell}: output net {net} has no load, so the fan-out of {head} cannot be traced")
            for load, pin in loads:
                if load in self.hold_cells or self.is_buffer(load):
                    pending.append(load)
                else:
                    endpoints.append((load, pin))
            if net in self.output_nets:
                endpoints.append(("PORT", self.output_nets[net]))
        return cells, endpoints

    def endpoint_class(self, instance, pin):
        if instance == "PORT":
            return "output port"
        master = self.master(instance)
        if self.masters[master].kind == "BLOCK":
            group = MACRO_GROUPS.get(re.sub(r"\[\d+\]$", "", pin))
            return f"macro {group}" if group else f"macro {pin}"
        if SCAN_FLOP.match(master) and pin == "SI":
            return "scan input"
        if FLOP.match(master) and pin == "D":
            return "flop D"
        if CLOCK_GATE.match(master) and pin in ("ENA", "SE"):
            return "clock-gate enable"
        return "logic input"

    # launching registers at the fewest cells behind a net
    def launchers(self, net):
        level = 0
        frontier = {net}
        seen = set(frontier)
        found = []
        while frontier and level < SEARCH_LEVELS:
            following = set()
            for current in frontier:
                driver = self.design.drivers.get(current)
                if driver is None:
                    raise ReadError(f"net {current} has no driver")
                cell, pin = driver
                if cell == "PORT":
                    found.append(("PORT", pin))
                    continue
                master = self.master(cell)
                if FLOP.match(master) or self.masters[master].kind == "BLOCK":
                    found.append((cell, pin))
                    continue
                if TIE.match(master):
                    continue
                for input_pin, direction in self.masters[master].pins.items():
                    if direction != "INPUT":
                        continue
                    source = self.pin_net(cell, input_pin)
                    if source is not None and source not in seen:
                        seen.add(source)
                        following.add(source)
            if found:
                return level, found
            frontier = following
            level += 1
        return level, found

    def relation(self, launch, capture):
        launch_leaf, launch_gate, launch_port, _ = self.clock_position(launch, self.clock_pin(launch))
        capture_leaf, capture_gate, capture_port, _ = self.clock_position(capture, self.clock_pin(capture))
        if launch_port != capture_port:
            return "other clock"
        if launch_leaf == capture_leaf:
            return "same leaf"
        if launch_gate is not None and launch_gate == capture_gate:
            return "same gate"
        if launch_gate is None and capture_gate is None:
            return "both ungated"
        if launch_gate is None or capture_gate is None:
            return "gated and ungated"
        return "different gates"

    def distance(self, first, second):
        (x1, y1), (x2, y2) = self.centre(first), self.centre(second)
        return abs(x1 - x2) + abs(y1 - y2)


def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = [title, ""]
    lines.append("  ".join(str(value).ljust(widths[index]) if index == 0 else str(value).rjust(widths[index])
                           for index, value in enumerate(header)))
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(value).ljust(widths[index]) if index == 0 else str(value).rjust(widths[index])
                               for index, value in enumerate(row)))
    return "\n".join(lines) + "\n"


def classify(layout, stages):
    heads = [cell for cell in layout.hold_cells if layout.is_head(cell)]

    counted = set()
    by_class = Counter()
    by_stage = Counter()
    chains = Counter()
    other_pins = Counter()
    scan = defaultdict(lambda: [0, 0, 0.0, Counter()])
    functional = defaultdict(lambda: [0, 0])
    macro = defaultdict(Counter)
    macro_by_instance = Counter()
    for head in sorted(heads, key=lambda name: int(name[4:])):
        cells, endpoints = layout.fan_out(head)
        for cell in cells:
            if cell in counted:
                raise ReadError(f"{cell} is reached from two chain heads")
            counted.add(cell)
        classes = sorted({layout.endpoint_class(*endpoint) for endpoint in endpoints})
        name = classes[0] if len(classes) == 1 else "mixed: " + " + ".join(classes)
        by_class[name] += len(cells)
        for cell in cells:
            stage = next((stage for stage, names in stages if cell in names), "later")
            by_stage[(name, stage)] += 1
        chains[name] += 1
        for instance, pin in endpoints:
            if layout.endpoint_class(instance, pin) == "logic input":
                other_pins[f"{layout.master(instance)}/{pin}"] += len(cells)
        if len(classes) != 1:
            continue
        input_net = layout.pin_net(head, "A")
        endpoint = endpoints[0]

        if name == "scan input":
            launch, _, _ = layout.design.source(input_net)
            if launch in (None, "PORT") or not SCAN_FLOP.match(layout.master(launch)):
                relation = "from port" if launch == "PORT" else "other source"
                scan[relation][0] += len(cells)
                scan[relation][1] += 1
                continue
            capture = endpoint[0]
            relation = layout.relation(launch, capture)
            entry = scan[relation]
            entry[0] += len(cells)
            entry[1] += 1
            entry[2] += layout.distance(launch, capture)
            launch_depth = layout.clock_position(launch, "CLK")[3]
            capture_depth = layout.clock_position(capture, "CLK")[3]
            entry[3][capture_depth - launch_depth] += len(cells)

        elif name == "flop D" or name == "clock-gate enable":
            capture = endpoint[0]
            _, found = layout.launchers(input_net)
            registers = [cell for cell, _ in found if cell != "PORT"]
            if not found:
                relation = "no register"
            elif not registers:
                relation = "from port"
            else:
                relations = {layout.relation(register, capture) for register in registers}
                relation = max(relations, key=RELATIONS.index)
            functional[(name, relation)][0] += len(cells)
            functional[(name, relation)][1] += 1

        elif name.startswith("macro "):
            capture = endpoint[0]
            macro_by_instance[capture] += len(cells)
            macro_depth = layout.clock_position(capture, layout.clock_pin(capture))[3]
            _, found = layout.launchers(input_net)
            depths = [layout.clock_position(cell, layout.clock_pin(cell))[3] for cell, _ in found if cell != "PORT"]
            if not depths:
                macro[name]["from port" if found else "no register"] += len(cells)
                continue
            offset = macro_depth - min(depths)
            macro[name][f"{offset:+d}"] += len(cells)

    if len(counted) != len(layout.hold_cells):
        missing = sorted(set(layout.hold_cells) - counted)
        raise ReadError(f"{len(missing)} hold cells sit in a loop of hold cells, such as {missing[0]}")

    total = len(layout.hold_cells)
    columns = [stage for stage, _ in stages] + (["later"] if stages else [])
    rows = [[name, count, f"{100.0 * count / total:.1f}%", chains[name]] + [by_stage[(name, stage)] for stage in columns]
            for name, count in by_class.most_common()]
    rows.append(["total", total, "100.0%", sum(chains.values())] +
                [sum(by_stage[(name, stage)] for name in by_class) for stage in columns])
    text = table("hold cells by the endpoint they protect", ["class", "cells", "share", "chains"] +
                 [f"from {stage}" for stage in columns], rows)
    if other_pins:
        text += "\n" + table("logic inputs by pin", ["master/pin", "cells"], other_pins.most_common(12))

    rows = []
    for relation in RELATIONS + ["from port", "other source"]:
        if relation in scan:
            count, links, distance, depths = scan[relation]
            depth_text = " ".join(f"{key:+d}:{depths[key]}" for key in sorted(depths)) or "-"
            rows.append([relation, count, links, f"{distance / links:.1f}" if distance else "-", depth_text])
    if rows:
        text += "\n" + table("scan inputs by the clock of launching and capturing flop",
                             ["relation", "cells", "links", "mean um", "cells by capture minus launch depth"], rows)

    rows = [[f"{name}, {relation}", count, ends] for (name, relation), (count, ends) in
            sorted(functional.items(), key=lambda item: (item[0][0], RELATIONS.index(item[0][1])
                                                          if item[0][1] in RELATIONS else 99))]
    if rows:
        text += "\n" + table("functional inputs by the farthest nearest launching flop",
                             ["class, relation", "cells", "ends"], rows)

    rows = []
    for name in sorted(macro):
        offsets = macro[name]
        rows.append([name, sum(offsets.values()),
                     " ".join(f"{key}:{offsets[key]}" for key in sorted(offsets, key=lambda key: (not key[0] in "+-", key)))])
    if rows:
        text += "\n" + table("macro inputs by macro clock depth minus the shallowest launching register",
                             ["pin group", "cells", "cells by depth offset"], rows)
        text += "\n" + table("macro inputs by macro", ["macro", "cells"], macro_by_instance.most_common())
    return text


def main():
    parser = argparse.ArgumentParser(description="Count the hold cells of a layout by the endpoint they protect.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--report")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="an earlier DEF of the same layout, to tell which stage added each hold cell")
    arguments = parser.parse_args()
    try:
        layout = Layout(arguments.def_path, arguments.netlist, lef_files(arguments.platform, arguments.config))
        stages = []
        for entry in arguments.stage:
            name, _, path = entry.partition("=")
            if not path:
                raise ReadError(f"stage '{entry}' is not of the form NAME=DEF")
            earlier = read_def(path)
            stages.append((name, {component.replace("\\", "") for component in earlier.components
                                  if HOLD_CELL.match(component)}))
        text = classify(layout, stages)
    except (ReadError, OSError) as error:
        print(f"hold classes: FAIL ({error})")
        return 1
    print(text, end="")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
