#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from layout_files import ReadError, lef_files, read_lef, read_netlist

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICGx")
BUFFER = re.compile(r"^BUFx")
MACRO = re.compile(r"^fake(ram|regfile)")
GENERATED = re.compile(r"^_\d+_$")
ENTRY = re.compile(r"^(new|changed)\s+(\S+)\[(\d+):(\d+)\]$")


def rtl_name(instance):
    return instance.split("$")[0]


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    if re.search(r"[\s{}]", text):
        raise ReadError(f"name '{text}' cannot be written as a Tcl word")
    return "{" + text + "}"


def read_registers(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = ENTRY.match(text)
            if not match:
                raise ReadError(f"{path}:{number}: unparsed line '{text}'")
            kind, base, low, high = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
            entries.append((kind, [f"{base}[{bit}]" for bit in range(low, high + 1)]))
    if not entries:
        raise ReadError(f"{path}: no register listed")
    return entries


class Cones:
    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.drivers = {}
        self.inputs = {}
        self.outputs = {}
        for name, (master, connections) in netlist.instances.items():
            cell = masters.get(master)
            if cell is None:
                raise ReadError(f"instance {name}: master {master} is in no LEF")
            for pin, bits in connections.items():
                direction = cell.pins.get(pin) or cell.pins.get(f"{pin}[0]")
                if direction is None:
                    raise ReadError(f"instance {name}: {master} has no pin {pin}")
                for index, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 and pin in cell.pins else f"{pin}[{len(bits) - 1 - index}]"
                    bit = self.resolve(bit)
                    if direction == "OUTPUT":
                        if bit in self.drivers:
                            raise ReadError(f"net {bit} has two drivers")
                        self.drivers[bit] = (name, pin_bit)
                        self.outputs.setdefault(name, []).append((pin_bit, bit))
                    elif direction == "INPUT":
                        self.inputs.setdefault(name, []).append((pin_bit, bit))
        for port, direction in netlist.ports.items():
            if direction == "input":
                widths = netlist.widths.get(port)
                bits = [port] if widths is None else [f"{port}[{bit}]" for bit in range(min(widths), max(widths) + 1)]
                for bit in bits:
                    self.drivers[bit] = ("PORT", bit)

    def resolve(self, bit):
        for _ in range(8):
            if bit not in self.netlist.aliases:
                return bit
            bit = self.netlist.aliases[bit]
        return bit

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def pin_net(self, instance, pin):
        for pin_bit, net in self.inputs.get(instance, []):
            if pin_bit == pin:
                return net
        raise ReadError(f"instance {instance} has no input {pin}")

    def clock_of(self, register):
        net = self.pin_net(register, "CLK")
        for _ in range(16):
            driver = self.drivers.get(net)
            if driver is None:
                break
            instance, pin = driver
            if instance == "PORT":
                return f"port {pin}"
            if CLOCK_GATE.match(self.master(instance)):
                return f"gate {odb_name(instance)}"
            if not BUFFER.match(self.master(instance)):
                break
            net = self.pin_net(instance, "A")
        raise ReadError(f"register {register}: no clock port or clock gate behind its clock pin")

    def boundary(self, instance):
        if instance == "PORT":
            return True
        # cells that the RTL names, such as the reset bypass, are in the start layout under the same name
        master = self.master(instance)
        kept = not GENERATED.match(instance)
        return SEQUENTIAL.match(master) or CLOCK_GATE.match(master) or MACRO.match(master) or kept

    def cone(self, register):
        """Gates behind the register's D pin, and the nets where the cone meets a boundary."""
        gates = []
        seen = set()
        taps = set()
        stack = [self.pin_net(register, "D")]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                raise ReadError(f"net {net} in the cone of {register} has no driver")
            instance, _ = driver
            if self.boundary(instance):
                taps.add(net)
                continue
            if instance not in seen:
                seen.add(instance)
                gates.append(instance)
            for _, source in self.inputs.get(instance, []):
                stack.append(source)
        return gates, taps


def main():
    parser = argparse.ArgumentParser(description="fan-in cones of the changed and new registers, as Tcl data for the ECO")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the new revision")
    parser.add_argument("--registers", required=True, help="list of new and changed registers")
    parser.add_argument("--out", required=True)
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or
                        os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms", "asap7"))
    arguments = parser.parse_args()

    try:
        entries = read_registers(arguments.registers)
        netlist = read_netlist(arguments.netlist)
        cones = Cones(netlist, read_lef(lef_files(arguments.platform, arguments.config)))
    except (ReadError, OSError, ValueError) as error:
        print(f"b0_cones: {error}")
        print("b0_cones: FAIL")
        return 1

    registers = {}
    for name, (master, _) in netlist.instances.items():
        if SEQUENTIAL.match(master):
            if rtl_name(name) in registers:
                print(f"b0_cones: two registers of RTL name {rtl_name(name)}")
                print("b0_cones: FAIL")
                return 1
            registers[rtl_name(name)] = name

    faults = []
    targets = []
    for kind, bits in entries:
        for bit in bits:
            if bit not in registers:
                faults.append(f"listed register {bit} is not in the netlist")
            else:
                targets.append((kind, registers[bit]))
    if faults:
        for fault in faults:
            print(f"b0_cones: {fault}")
        print("b0_cones: FAIL")
        return 1

    try:
        new_registers = {name for kind, name in targets if kind == "new"}
        cells = []
        cell_names = {}
        taps = set()
        for kind, register in targets:
            gates, register_taps = cones.cone(register)
            taps |= register_taps
            for gate in gates:
                if gate not in cell_names:
                    cell_names[gate] = f"b0_cell_{len(cell_names)}"
                    cells.append(gate)
        clocks = {register: cones.clock_of(register) for register in new_registers}
    except ReadError as error:
        print(f"b0_cones: {error}")
        print("b0_cones: FAIL")
        return 1

    # a net of the cones is new unless it is a tap on the start layout; a new register's output is new too
    net_names = {}

    def net_name(net):
        if net not in net_names:
            net_names[net] = f"b0_net_{len(net_names)}"
        return net_names[net]

    lines = []
    lines.append("set cone_registers {")
    for kind, register in targets:
        master = cones.master(register)
        d_net = cones.pin_net(register, "D")
        clock = clocks.get(register, "")
        lines.append(f"    {{{kind} {tcl_word(odb_name(register))} {master} {tcl_word(net_name(d_net))} {{{clock}}}}}")
    lines.append("}")

    lines.append("set cone_taps {")
    tapped = 0
    for net in sorted(taps):
        instance, pin = cones.drivers[net]
        if instance == "PORT":
            source = f"port {tcl_word(pin)} 0"
        elif instance in new_registers:
            continue
        else:
            # a core register's output and a named cell's are buffered off their existing path; ring registers
            # have nanoseconds to spare
            if SEQUENTIAL.match(cones.master(instance)):
                core = cones.clock_of(instance) != "port clk_ring"
            else:
                core = True
            source = f"pin {tcl_word(odb_name(instance))} {tcl_word(pin)} {1 if core else 0}"
        tapped += 1
        lines.append(f"    {{{tcl_word(net_name(net))} {source}}}")
    lines.append("}")

    # new registers drive their own new nets
    lines.append("set cone_outputs {")
    for register in sorted(new_registers):
        for pin, net in cones.outputs.get(register, []):
            lines.append(f"    {{{tcl_word(odb_name(register))} {pin} {tcl_word(net_name(net))}}}")
    lines.append("}")

    lines.append("set cone_cells {")
    for gate in cells:
        master, connections = netlist.instances[gate]
        pins = []
        for pin_bit, net in cones.inputs.get(gate, []):
            pins.append(f"{pin_bit} {tcl_word(net_name(net))}")
        for pin_bit, net in cones.outputs.get(gate, []):
            pins.append(f"{pin_bit} {tcl_word(net_name(net))}")
        lines.append(f"    {{{cell_names[gate]} {master} {{{' '.join(pins)}}}}}")
    lines.append("}")

    lines.append("set b0_registers {")
    for name in sorted(registers.values()):
        lines.append(f"    {tcl_word(odb_name(name))}")
    lines.append("}")

    with open(arguments.out, "w") as handle:
        handle.write("# written by eco/b0_cones.py from " + arguments.netlist + "\n")
        handle.write("\n".join(lines) + "\n")

    counts = {kind: sum(1 for entry_kind, _ in targets if entry_kind == kind) for kind in ("new", "changed")}
    print(f"b0_cones: {counts['new']} new and {counts['changed']} changed registers, {len(cells)} gates, "
          f"{tapped} taps on the start layout, {len(registers)} registers in the netlist")
    print("b0_cones: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
