import os
import re


class ReadError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path}: no such file")
    if os.path.getsize(path) == 0:
        raise ReadError(f"{path}: empty file")


# tcl settings

def read_settings(path, names):
    need_file(path)
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(\{[^{}]*\}|\S+)\s*$", line)
            if match and match.group(1) in names:
                values[match.group(1)] = match.group(2)
    missing = [name for name in names if name not in values]
    if missing:
        raise ReadError(f"{path}: no setting for {', '.join(missing)}")
    return values


def layer_range(text):
    match = re.fullmatch(r"M(\d+)-M(\d+)", text)
    if not match:
        raise ReadError(f"layer range '{text}' is not of the form Mn-Mm")
    return int(match.group(1)), int(match.group(2))


# lef

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}
        self.pin_boxes = {}


def read_lef(paths):
    masters = {}
    for path in paths:
        need_file(path)
        master = None
        pin = None
        in_port = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None and master.kind is None:
                    master.kind = words[1]
                elif words[0] == "SIZE" and pin is None:
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    master.pins[pin] = words[1]
                elif words[0] == "PORT" and pin is not None:
                    in_port = True
                elif words[0] == "RECT" and in_port:
                    box = [float(value) for value in words[1:5]]
                    master.pin_boxes.setdefault(pin, []).append(box)
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                        in_port = False
                    elif words[1] == master.name:
                        master = None
                elif words[0] == "END" and in_port:
                    in_port = False
    return masters


def lef_files(platform, config):
    names = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
    paths = [os.path.join(platform, "lef", name) for name in names]
    need_file(config)
    with open(config) as handle:
        match = re.search(r"^set macro_masters \{([^}]*)\}", handle.read(), re.M)
    if not match:
        raise ReadError(f"{config}: no macro_masters list")
    for macro in match.group(1).split():
        paths.append(os.path.join(platform, "lef", macro + ".lef"))
    return paths


# def

class Def:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.net_layers = {}
        self.special_wires = {}
        self.counts = {}


def def_statements(text):
    # A DEF statement ends at a semicolon that stands as a word of its own.
    words = text.split()
    statement = []
    for word in words:
        if word == ";":
            yield statement
            statement = []
        else:
            statement.append(word)
    if statement:
        yield statement


def points(words):
    values = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            values.append((words[index + 1], words[index + 2]))
            index += 4
        else:
            index += 1
    return values


def read_def(path, special_wires=False):
    need_file(path)
    with open(path) as handle:
        text = handle.read()
    design = Def()
    section = None
    seen_end = False
    skipped = {"VIAS", "SPECIALNETS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS"}
    for words in def_statements(text):
        # END of a section has no semicolon, so it opens the next statement
        if section is not None and words[0] == "END" and words[1:2] == [section]:
            section = None
            words = words[2:]
            if not words:
                continue
        if section is not None:
            read_entry(design, section, words, path, special_wires)
            continue
        head = words[0]
        if head in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID"):
            continue
        if head == "UNITS":
            design.units = int(words[3])
        elif head == "DIEAREA":
            corners = points(words[1:])
            design.die = [int(value) for corner in corners for value in corner]
        elif head == "ROW":
            x, y = int(words[3]), int(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x = int(words[11]) if len(words) > 11 else 0
            design.rows.append((x, y, count_x, count_y, step_x))
        elif head == "PROPERTYDEFINITIONS":
            section = head
            design.counts[head] = design.counts[head + " read"] = 0
        elif head in skipped or head in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
            if len(words) < 2:
                raise ReadError(f"{path}: section {head} has no count")
            design.counts[head] = int(words[1])
            design.counts[head + " read"] = 0
            if head in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS") and design.counts[head] == 0:
                raise ReadError(f"{path}: section {head} is empty")
            section = head
            if len(words) > 2:
                read_entry(design, section, words[2:], path, special_wires)
        elif head == "END" and words[1:2] == ["DESIGN"]:
            seen_end = True
            break
        else:
            raise ReadError(f"{path}: statement '{' '.join(words[:6])}' not understood")

    if not seen_end:
        raise ReadError(f"{path}: no END DESIGN, so the file is cut short")
    for head in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
        if head not in design.counts:
            if head == "BLOCKAGES":
                continue
            raise ReadError(f"{path}: no {head} section")
        if design.counts[head + " read"] != design.counts[head]:
            raise ReadError(f"{path}: {head} declares {design.counts[head]} entries and holds {design.counts[head + ' read']}")
    if design.units is None or design.die is None or not design.rows:
        raise ReadError(f"{path}: no units, die area or rows")
    return design


def read_entry(design, section, words, path, special_wires=False):
    if words[0] == "END":
        return
    if section == "PROPERTYDEFINITIONS":
        return
    if section == "SPECIALNETS" and special_wires and words[0] == "-":
        design.counts[section + " read"] += 1
        design.special_wires[words[1]] = read_special_wires(words, path)
        return
    if section in ("VIAS", "SPECIALNETS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS"):
        if words[0] == "-":
            design.counts[section + " read"] += 1
        return
    if words[0] != "-":
        raise ReadError(f"{path}: {section} entry '{' '.join(words[:6])}' not understood")
    design.counts[section + " read"] += 1

    if section == "COMPONENTS":
        name, master = words[1], words[2]
        status, x, y, orient = None, None, None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM") and words[index - 1] == "+":
                status = word
                x, y = int(words[index + 2]), int(words[index + 3])
                orient = words[index + 5]
            elif word == "UNPLACED" and words[index - 1] == "+":
                status = word
        design.components[name] = (master, status, x, y, orient)

    elif section == "PINS":
        name = words[1]
        entry = {"net": None, "direction": None, "use": None, "layer": None, "box": None,
                 "status": None, "x": None, "y": None, "orient": None, "shapes": []}
        index = 2
        while index < len(words):
            word = words[index]
            following = words[index + 1] if index + 1 < len(words) else None
            if word == "NET":
                entry["net"] = following
            elif word == "DIRECTION":
                entry["direction"] = following
            elif word == "USE":
                entry["use"] = following
            elif word == "LAYER":
                corners = points(words[index + 2:index + 10])
                box = [int(value) for corner in corners[:2] for value in corner]
                entry["shapes"].append((following, tuple(box)))
                if entry["layer"] is None:
                    entry["layer"] = following
                    entry["box"] = box
            elif word == "POLYGON":
                end = index + 2
                while end < len(words) and words[end] == "(":
                    end += 4
                corners = points(words[index + 2:end])
                entry["shapes"].append((following, tuple(int(value) for corner in corners for value in corner)))
            elif word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                entry["status"] = word
                entry["x"], entry["y"] = int(words[index + 2]), int(words[index + 3])
                entry["orient"] = words[index + 5]
            index += 1
        design.pins[name] = entry

    elif section == "BLOCKAGES":
        kind = words[1]
        soft = "SOFT" in words
        rects = []
        for index, word in enumerate(words):
            if word == "RECT":
                corners = points(words[index + 1:index + 9])
                rects.append([int(value) for corner in corners[:2] for value in corner])
        if not rects:
            raise ReadError(f"{path}: blockage '{' '.join(words)}' has no rectangle")
        design.blockages.append((kind, soft, rects))

    elif section == "NETS":
        name = words[1]
        layers = set()
        for index, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and index + 1 < len(words):
                layers.add(words[index + 1])
        design.net_layers[name] = layers


def read_special_wires(words, path):
    # ROUTED, FIXED, COVER or NEW opens a wire: layer, width, options, then points and vias
    wires = []
    wire = None
    index = 2
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and (word == "NEW" or words[index - 1] == "+"):
            if index + 2 >= len(words):
                raise ReadError(f"{path}: special net {words[1]} wire cut short")
            wire = {"layer": words[index + 1], "width": words[index + 2], "shape": None, "points": []}
            wires.append(wire)
            index += 3
        elif word == "(" and wire is not None:
            end = words.index(")", index)
            values = words[index + 1:end]
            if len(values) < 2:
                raise ReadError(f"{path}: special net {words[1]} point '{' '.join(values)}' not understood")
            previous = wire["points"][-1] if wire["points"] else None
            point = []
            for axis, value in enumerate(values[:2]):
                if value == "*":
                    if previous is None:
                        raise ReadError(f"{path}: special net {words[1]} repeats a coordinate at its first point")
                    point.append(previous[axis])
                else:
                    point.append(int(value))
            wire["points"].append(tuple(point))
            index = end + 1
        elif word == "SHAPE" and wire is not None:
            wire["shape"] = words[index + 1]
            index += 2
        elif word in ("RECT", "POLYGON", "VIRTUAL") and words[index - 1] == "+":
            raise ReadError(f"{path}: special net {words[1]} has a {word}, which is not read")
        else:
            index += 1
    return [(wire["layer"], int(wire["width"]), wire["shape"], tuple(wire["points"])) for wire in wires]


def transform(box, orient, width, height):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    moved = []
    for x, y in corners:
        if orient == "N":
            moved.append((x, y))
        elif orient == "S":
            moved.append((width - x, height - y))
        elif orient == "FN":
            moved.append((width - x, y))
        elif orient == "FS":
            moved.append((x, height - y))
        elif orient == "E":
            moved.append((y, width - x))
        elif orient == "W":
            moved.append((height - y, x))
        elif orient == "FE":
            moved.append((y, x))
        elif orient == "FW":
            moved.append((height - y, width - x))
        else:
            raise ReadError(f"orientation {orient} not known")
    (a, b), (c, d) = moved
    return [min(a, c), min(b, d), max(a, c), max(b, d)]


# structural verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}


def read_netlist(path):
    need_file(path)
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("//") and not token.startswith("/*")]
    netlist = Netlist()
    position = 0

    def fail(message):
        context = " ".join(tokens[position:position + 8])
        raise ReadError(f"{path}: {message} at '{context}'")

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"expected '{expected}'")
        position += 1
        return token

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def bits_of(name, low=None, high=None):
        if low is None:
            if name in netlist.widths:
                msb, lsb = netlist.widths[name]
                step = -1 if msb > lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            return [name]
        step = -1 if high > low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(expression())
                separator = take()
                if separator == "}":
                    return bits
                if separator != ",":
                    fail("bad concatenation")
        if re.fullmatch(r"\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+", token):
            size = int(token.split("'")[0])
            digits = token.split("'")[1].lstrip("sS")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
            value = int(digits[1:].replace("_", ""), base)
            return [f"1'b{(value >> bit) & 1}" for bit in range(size - 1, -1, -1)]
        if not (token[0].isalpha() or token[0] in "_\\"):
            fail(f"bad connection '{token}'")
        name = name_of(token)
        if position < len(tokens) and tokens[position] == "[":
            take("[")
            high = int(take())
            if tokens[position] == ":":
                take(":")
                low = int(take())
                take("]")
                return bits_of(name, low, high)
            take("]")
            return [f"{name}[{high}]"]
        return bits_of(name)

    take("module")
    netlist.module = name_of(take())
    take("(")
    while take() != ")":
        pass
    take(";")
    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            span = None
            if tokens[position] == "[":
                take("[")
                msb = int(take())
                take(":")
                lsb = int(take())
                take("]")
                span = (msb, lsb)
            while True:
                name = name_of(take())
                if span:
                    netlist.widths[name] = span
                if token != "wire":
                    netlist.ports[name] = token
                separator = take()
                if separator == ";":
                    break
                if separator != ",":
                    fail("bad declaration")
        elif token == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                fail("assignment of unequal widths")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        elif token[0].isalpha() or token[0] in "_\\":
            master = token
            name = name_of(take())
            take("(")
            connections = {}
            if tokens[position] != ")":
                while True:
                    take(".")
                    pin = take()
                    take("(")
                    connections[pin] = expression() if tokens[position] != ")" else []
                    take(")")
                    separator = take()
                    if separator == ")":
                        break
                    if separator != ",":
                        fail("bad pin list")
            else:
                take(")")
            take(";")
            netlist.instances[name] = (master, connections)
        else:
            fail(f"statement starting '{token}' not understood")
    if position != len(tokens):
        fail("text after endmodule")
    if not netlist.instances:
        raise ReadError(f"{path}: no instances")
    return netlist


def port_bits(netlist, name):
    if name in netlist.widths:
        msb, lsb = netlist.widths[name]
        return [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
    return [name]
