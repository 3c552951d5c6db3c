#!/usr/bin/env python3
import argparse
import gzip
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from layout_files import ReadError, lef_files, read_lef, read_netlist

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
FLOP = re.compile(r"^(DFF|SDF)")
MACRO = re.compile(r"^fake(ram|regfile)")
TIE = re.compile(r"^TIE(LO|HI)")
WIDTH = 16384
BLOCK = 32
MASK = (1 << WIDTH) - 1
# drives of a third of the smallest, which a new load with its wire would slow the most
WEAK = re.compile(r"xp(33|25|2)_ASAP7")
# a match needs this many samples of each value, so that rare nets such as decodes are not taken for constants
MATCH_SPREAD = 24


def fail(message):
    print(f"b1_patch: FAIL {message}")
    sys.exit(1)


def rtl_name(instance):
    return instance.split("$")[0]


# liberty
def open_text(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path}: no such file")
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_functions(paths, wanted):
    functions = {}
    for path in paths:
        cell = None
        pin = None
        direction = None
        with open_text(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1) if match.group(1) in wanted else None
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    direction = match.group(1)
                    functions.setdefault(cell, {}).setdefault("pins", {})[pin] = direction
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin and direction == "output":
                    functions.setdefault(cell, {}).setdefault("functions", {})[pin] = match.group(1)
    return functions


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*+^()&|']", text)
    if not tokens:
        raise ReadError(f"function '{text}': empty")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                raise ReadError(f"function '{text}': unbalanced")
            result = node
        elif token in ("0", "1"):
            result = ("constant", MASK if token == "1" else 0)
        elif re.match(r"[A-Za-z_]", token):
            result = ("pin", token)
        else:
            raise ReadError(f"function '{text}': unexpected '{token}'")
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def term():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in "(!01" or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    tree = expression()
    if position != len(tokens):
        raise ReadError(f"function '{text}': text left over")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "constant":
        return tree[1]
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def verilog_of(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "constant":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"~({verilog_of(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_of(tree[1], names)} {operator} {verilog_of(tree[2], names)})"


# random leaves: in each block of samples every bus (a register or port vector, by its name without the bit) is
# mostly 0, mostly 1 or even, so that wide decodes such as a packet's address match are exercised too
class Leaves:
    def __init__(self, seed):
        self.seed = seed
        self.values = {}
        self.masks = {}

    def group_masks(self, group):
        if group not in self.masks:
            generator = random.Random(f"{self.seed}:group:{group}")
            masks = [0, 0, 0]
            block_mask = (1 << BLOCK) - 1
            for block in range(WIDTH // BLOCK):
                masks[generator.randrange(3)] |= block_mask << (block * BLOCK)
            self.masks[group] = masks
        return self.masks[group]

    def value(self, key):
        if key not in self.values:
            generator = random.Random(f"{self.seed}:{key}")

            def draw():
                return generator.getrandbits(WIDTH)

            rare = draw() & draw() & draw() & draw() & draw() & draw()
            even = draw()
            common = draw() | draw() | draw() | draw() | draw() | draw()
            low, half, high = self.group_masks(re.sub(r"\[\d+\]", "", key))
            self.values[key] = (rare & low) | (even & half) | (common & high)
        return self.values[key]


class Design:
    def __init__(self, path, functions):
        self.path = path
        self.netlist = read_netlist(path)
        self.functions = functions
        self.aliases = self.netlist.aliases
        self.driver = {}
        self.loads = {}
        self.pins = {}
        for name, (master, connections) in list(self.netlist.instances.items()):
            if master not in functions and not any(connections.values()):
                del self.netlist.instances[name]
                continue
            if master not in functions:
                raise ReadError(f"{path}: instance {name}: no Liberty cell {master}")
            directions = functions.get(master, {}).get("pins", {})
            for pin, bits in connections.items():
                if len(bits) != 1:
                    if not MACRO.match(master):
                        raise ReadError(f"{path}: instance {name}: pin {pin} of {len(bits)} bits")
                    for index, bit in enumerate(bits):
                        pin_bit = f"{pin}[{len(bits) - 1 - index}]"
                        self.connect(name, pin_bit, self.resolve(bit), directions.get(pin))
                    continue
                self.connect(name, pin, self.resolve(bits[0]), directions.get(pin))

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def connect(self, instance, pin, net, direction):
        self.pins.setdefault(instance, {})[pin] = net
        if direction == "output":
            if net in self.driver:
                raise ReadError(f"{self.path}: net {net} has two drivers")
            self.driver[net] = (instance, pin)
        else:
            self.loads.setdefault(net, []).append((instance, pin))

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def registers(self):
        return {rtl_name(name): name for name, (master, _) in self.netlist.instances.items() if FLOP.match(master)}

    # every net's value over the random leaves: register outputs, macro outputs, clock gates and inputs are leaves
    def simulate(self, leaves):
        values = {"1'b0": 0, "1'b1": MASK}
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                widths = self.netlist.widths.get(port)
                bits = [port] if widths is None else [f"{port}[{bit}]" for bit in range(min(widths), max(widths) + 1)]
                for bit in bits:
                    values[bit] = leaves.value(f"port:{bit}")
        combinational = []
        for name, (master, _) in self.netlist.instances.items():
            if MACRO.match(master):
                for pin, net in self.pins[name].items():
                    if self.driver.get(net) == (name, pin):
                        values[net] = leaves.value(f"macro:{name}:{pin}")
            elif SEQUENTIAL.match(master):
                state = leaves.value(f"reg:{rtl_name(name)}")
                functions = self.functions[master].get("functions", {})
                for pin, net in self.pins[name].items():
                    if self.driver.get(net) != (name, pin):
                        continue
                    function = functions.get(pin, "")
                    if FLOP.match(master) and function in ("IQN", "IQ"):
                        values[net] = (~state & MASK) if function == "IQN" else state
                    else:
                        values[net] = leaves.value(f"gate:{rtl_name(name)}:{pin}")
            else:
                combinational.append(name)
        self.values = values
        pending = {}
        for name in combinational:
            pending[name] = [net for pin, net in self.pins[name].items()
                             if self.functions[self.master(name)]["pins"].get(pin) == "input"]
        consumers = {}
        count = {}
        for name, nets in pending.items():
            count[name] = 0
            for net in set(nets):
                if net in self.driver and net not in values:
                    consumers.setdefault(net, []).append(name)
                    count[name] += 1
        order = [name for name, number in count.items() if number == 0]
        position = 0
        while position < len(order):
            name = order[position]
            position += 1
            for pin, net in self.pins[name].items():
                if self.functions[self.master(name)]["pins"].get(pin) == "output":
                    for consumer in consumers.get(net, []):
                        count[consumer] -= 1
                        if count[consumer] == 0:
                            order.append(consumer)
        if len(order) != len(pending):
            stuck = next(name for name, number in count.items() if number > 0)
            raise ReadError(f"{self.path}: {len(pending) - len(order)} gates on a combinational loop, such as {stuck}")
        trees = {}
        for name in order:
            master = self.master(name)
            inputs = {}
            for pin, net in self.pins[name].items():
                if self.functions[master]["pins"].get(pin) == "input":
                    if net not in values:
                        values[net] = leaves.value(f"undriven:{net}") if net not in self.driver else 0
                    inputs[pin] = values[net]
            for pin, function in self.functions[master].get("functions", {}).items():
                net = self.pins[name].get(pin)
                if net is None:
                    continue
                key = (master, pin)
                if key not in trees:
                    trees[key] = parse_function(function)
                values[net] = evaluate(trees[key], inputs)
        return values

    def data_net(self, register):
        return self.pins[register].get("D")


def read_wiring(path, lower):
    if not os.path.isfile(path):
        raise ReadError(f"{path}: no such file")
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"^NETS (\d+) ;$", text, re.M)
    end = re.search(r"^END NETS$", text, re.M)
    if not header or not end:
        fail(f"{path}: no complete NETS section")
    wiring = {}
    for entry in re.findall(r"^    - (.*?);$", text[header.end():end.start()], re.M | re.S):
        name = entry.split()[0].replace("\\", "")
        routed = entry.find("+ ROUTED")
        shapes = entry[routed + 8:].split(" NEW ") if routed >= 0 else []
        upper = False
        for shape in shapes:
            words = shape.split()
            via = next((word for word in words[1:] if re.fullmatch(r"VIA(\d)(\d)", word)), None)
            if words[0] not in lower or (via and f"V{via[3]}" not in lower):
                upper = True
        wiring[name] = (upper, len(shapes))
    if len(wiring) != int(header.group(1)):
        fail(f"{path}: NETS says {header.group(1)} nets, {len(wiring)} read")
    return wiring


def read_places(path):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"^COMPONENTS (\d+) ;$", text, re.M)
    end = re.search(r"^END COMPONENTS$", text, re.M)
    if not header or not end:
        fail(f"{path}: no complete COMPONENTS section")
    places = {}
    for name, x, y in re.findall(r"^    - (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text[header.end():end.start()], re.M):
        places[name.replace("\\", "")] = (int(x), int(y))
    if not places:
        fail(f"{path}: no placed component")
    return places


def spread(value):
    ones = bin(value).count("1")
    return min(ones, WIDTH - ones)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the revision's synthesized netlist before the change")
    parser.add_argument("--new", required=True, help="the synthesized netlist of the changed RTL")
    parser.add_argument("--base", required=True, help="the routed base's netlist")
    parser.add_argument("--base-def", required=True, help="the routed base's DEF, to prefer nets wired on the lower layers")
    parser.add_argument("--lower-layers", default="M1 M2 M3 M4 V1 V2 V3", help="layers that the change may rewire")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--seed", default="b1")
    parser.add_argument("--out", required=True, help="folder for the register list and the patch")
    arguments = parser.parse_args()

    try:
        paths = arguments.liberty
        masters = set()
        for path in (arguments.old, arguments.new, arguments.base):
            with open(path) as handle:
                masters.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fake\w+)\s", handle.read(), re.M))
        functions = read_functions(paths, masters)
        old = Design(arguments.old, functions)
        new = Design(arguments.new, functions)
        base = Design(arguments.base, functions)
    except ReadError as error:
        fail(str(error))

    leaves = Leaves(arguments.seed)
    old_values = old.simulate(leaves)
    new_values = new.simulate(leaves)
    base_values = base.simulate(leaves)

    # registers whose next state changed, and the new ones
    old_registers = old.registers()
    new_registers = new.registers()
    base_registers = base.registers()
    removed = sorted(set(old_registers) - set(new_registers))
    if removed:
        fail(f"registers of the old netlist missing from the new one: {', '.join(removed[:5])}")
    added = sorted(set(new_registers) - set(old_registers))
    changed = []
    for name in sorted(set(new_registers) & set(old_registers)):
        if old_values[old.data_net(old_registers[name])] != new_values[new.data_net(new_registers[name])]:
            changed.append(name)
    for name in sorted(old_registers):
        if name not in base_registers:
            fail(f"register {name} of the old netlist is not in the base layout")
    if not added and not changed:
        fail("no register changed")

    # nets of the base by value, each value also complemented
    # Of equal nets, one wired on the lower layers alone is taken first, and then the one of fewest shapes, since
    # a net that gains a load is routed again on the lower layers.
    # Of the rest, one with a driver above the weakest drives is taken, and then the one driven nearest the
    # register's unit, so that the patch adds no long wire to a small driver.
    wiring = read_wiring(arguments.base_def, set(arguments.lower_layers.split()))
    places = read_places(arguments.base_def)
    candidates = {}
    for net, value in base_values.items():
        if net.startswith("1'b") or spread(value) < MATCH_SPREAD or net not in base.driver:
            continue
        driver = base.driver[net][0]
        if driver.startswith("spare_") or driver not in places:
            continue
        upper, shapes = wiring.get(net, (False, 0))
        weak = bool(WEAK.search(base.master(driver)))
        candidates.setdefault(value, []).append((upper, weak, places[driver], shapes, net))
    units = {}
    for name, place in places.items():
        units.setdefault(name.split(".")[0], []).append(place)
    anchors = {}
    for name in added + changed:
        if name in changed:
            anchors[name] = places[base_registers[name]]
        else:
            unit = units.get(name.split(".")[0])
            if not unit:
                fail(f"new register {name} has no unit of that name in the base")
            anchors[name] = (sum(x for x, _ in unit) / len(unit), sum(y for _, y in unit) / len(unit))

    # the cone of each changed or new register down to base nets, new registers' outputs or leaves
    gates = {}
    inputs = {}
    new_flop_outputs = {}
    for name in added:
        register = new_registers[name]
        for pin, net in new.pins[register].items():
            if new.driver.get(net) == (register, pin):
                new_flop_outputs[net] = (name, pin)

    # A base net wired above the lower layers would be routed again below them, so its function is rebuilt one or
    # two gates further down where the nets there are wired on the lower layers alone.
    upper_nets = set()

    def lookup(value, anchor):
        found = []
        for key, kind in ((value, "base"), (~value & MASK, "inverted")):
            for upper, weak, (x, y), shapes, base_net in candidates.get(key, []):
                distance = abs(x - anchor[0]) + abs(y - anchor[1])
                found.append(((upper, weak, distance, shapes, base_net), kind))
        if not found:
            return None
        score, kind = min(found)
        return (score[0], kind, score[4])

    def cut(net, anchor, depth=0):
        if net in new_flop_outputs:
            return ("flop", net)
        if net in ("1'b0", "1'b1"):
            return ("constant", net)
        best = lookup(new_values[net], anchor)
        if best and not best[0]:
            return (best[1], best[2])
        driver = new.driver.get(net)
        instance = driver[0] if driver else None
        master = new.master(instance) if driver else None
        combinational = driver is not None and not SEQUENTIAL.match(master) and not MACRO.match(master)
        if best and (depth >= 2 or not combinational):
            upper_nets.add(best[2])
            return (best[1], best[2])
        if not combinational:
            fail(f"net {net} of the new netlist matches no base net and has no gate to rebuild it from")
        snapshot = (dict(gates), dict(inputs), set(upper_nets))
        if instance not in gates:
            gates[instance] = None
            for pin, input_net in new.pins[instance].items():
                if functions[master]["pins"].get(pin) == "input":
                    inputs[input_net] = cut(input_net, anchor, depth + 1 if best else depth)
            gates[instance] = master
        if best and len(upper_nets) > len(snapshot[2]):
            for store, saved in zip((gates, inputs, upper_nets), snapshot):
                store.clear()
                store.update(saved)
            upper_nets.add(best[2])
            return (best[1], best[2])
        return ("gate", net)

    outputs = {}
    for name in added + changed:
        register = new_registers[name]
        data = new.data_net(register)
        outputs[name] = (data, cut(data, anchors[name]))

    # the patch as a module: base nets and new flop outputs in, data of each register out
    def port(net):
        return "p_" + re.sub(r"[^A-Za-z0-9_]", "_", net)

    os.makedirs(arguments.out, exist_ok=True)
    signals = {}
    lines = []
    inputs_used = {}
    for net, kind in inputs.items():
        if kind[0] in ("base", "inverted"):
            inputs_used[kind[1]] = port(kind[1])
            signals[net] = port(kind[1]) if kind[0] == "base" else f"~{port(kind[1])}"
        elif kind[0] == "flop":
            inputs_used[net] = port("new_" + new_flop_outputs[net][0] + "_" + new_flop_outputs[net][1])
            signals[net] = inputs_used[net]
        elif kind[0] == "constant":
            signals[net] = net
        else:
            signals[net] = "w_" + re.sub(r"[^A-Za-z0-9_]", "_", net)
    for net, (name, pin) in new_flop_outputs.items():
        signals.setdefault(net, port("new_" + name + "_" + pin))
        inputs_used.setdefault(net, signals[net])
    for instance, master in gates.items():
        for pin, function in functions[master].get("functions", {}).items():
            net = new.pins[instance].get(pin)
            names = {input_pin: signals[input_net] for input_pin, input_net in new.pins[instance].items()
                     if functions[master]["pins"].get(input_pin) == "input"}
            lines.append(f"  assign w_{re.sub(r'[^A-Za-z0-9_]', '_', net)} = {verilog_of(parse_function(function), names)};")
    output_ports = {}
    for name, (data, kind) in outputs.items():
        output = "d_" + re.sub(r"[^A-Za-z0-9_]", "_", name)
        output_ports[name] = output
        if kind[0] == "gate":
            source = "w_" + re.sub(r"[^A-Za-z0-9_]", "_", data)
        elif kind[0] == "base":
            source = port(kind[1])
            inputs_used[kind[1]] = source
        elif kind[0] == "inverted":
            source = f"~{port(kind[1])}"
            inputs_used[kind[1]] = port(kind[1])
        elif kind[0] == "flop":
            source = signals[data]
        else:
            source = data
        lines.append(f"  assign {output} = {source};")
    wires = sorted({line.split()[1] for line in lines if line.split()[1].startswith("w_")})
    with open(os.path.join(arguments.out, "patch.v"), "w") as handle:
        handle.write("// generated by eco/b1_patch.py: the changed and new registers' data in nets of the base\n")
        ports = sorted(set(inputs_used.values())) + sorted(output_ports.values())
        handle.write(f"module b1_patch ({', '.join(ports)});\n")
        for name in sorted(set(inputs_used.values())):
            handle.write(f"  input {name};\n")
        for name in sorted(output_ports.values()):
            handle.write(f"  output {name};\n")
        for name in wires:
            handle.write(f"  wire {name};\n")
        handle.write("\n".join(lines) + "\nendmodule\n")
    with open(os.path.join(arguments.out, "registers.txt"), "w") as handle:
        handle.write("# generated by eco/b1_patch.py: registers of the new netlist against the old, by next state\n")
        for name in added:
            register = new_registers[name]
            clock = new.pins[register].get("CLK")
            handle.write(f"new {name} {new.master(register)} clock {clock} data {output_ports[name]}\n")
        for name in changed:
            handle.write(f"changed {name} base {base_registers[name]} data {output_ports[name]}\n")
        for net, name in sorted(inputs_used.items(), key=lambda item: item[1]):
            if name.startswith("p_new_"):
                continue
            handle.write(f"input {name} {net}\n")
        for net, (name, pin) in sorted(new_flop_outputs.items()):
            handle.write(f"flop_output {signals[net]} {name} {pin}\n")
        for net in sorted(upper_nets):
            handle.write(f"upper {net}\n")
    for net in sorted(upper_nets):
        print(f"b1_patch: base net {net} is wired above the lower layers")
    print(f"b1_patch: registers new {len(added)} changed {len(changed)}; patch of {len(gates)} gates of the new netlist, "
          f"{len([n for n in inputs_used.values() if not n.startswith('p_new_')])} base nets in")
    for name in added:
        print(f"b1_patch: new {name}")
    for name in changed:
        print(f"b1_patch: changed {name}")


if __name__ == "__main__":
    main()
