#!/usr/bin/env python3
import argparse
import sys

FOOTPRINT = ("CLASS", "SIZE", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE")
SHOWN = 20


class ReadError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.footprint = {}
        self.pins = {}


def statements(path):
    # a LEF statement ends at a semicolon; END, MACRO, PIN, PORT and OBS lines have none
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    words = []
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0]
        for word in line.split():
            if word == ";":
                yield number, words
                words = []
                continue
            ending = word.endswith(";")
            if ending:
                word = word[:-1]
            if word:
                words.append(word)
            if ending:
                yield number, words
                words = []
        if words and words[0] in ("END", "MACRO", "PIN", "PORT", "OBS", "UNITS") and len(words) <= 2:
            yield number, words
            words = []
    if words:
        raise ReadError(f"{path}: statement '{' '.join(words[:6])}' has no end")


def numbers(words, units, path, number):
    try:
        return tuple(round(float(word) * units) for word in words)
    except ValueError:
        raise ReadError(f"{path} line {number}: '{' '.join(words)}' holds no numbers")


def read_lef(path):
    macros = {}
    units = None
    macro = None
    pin = None
    port = None
    layer = None
    block = None
    ended = False
    for number, words in statements(path):
        head = words[0]
        if block is not None:
            # UNITS and OBS are read only to their END
            if head == "END" and len(words) == 1 and block == "OBS":
                block = None
            elif head == "END" and words[1:] == ["UNITS"]:
                block = None
            elif block == "UNITS" and head == "DATABASE" and words[1:2] == ["MICRONS"]:
                units = int(float(words[2]))
            continue
        if macro is None:
            if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                continue
            if head == "UNITS":
                block = "UNITS"
            elif head == "MACRO" and len(words) == 2:
                if units is None:
                    raise ReadError(f"{path} line {number}: MACRO before the database units")
                macro = Macro(words[1])
                macros[words[1]] = macro
            elif words == ["END", "LIBRARY"]:
                ended = True
                break
            else:
                raise ReadError(f"{path} line {number}: '{' '.join(words[:6])}' not understood")
        elif pin is None:
            if head in ("CLASS", "SYMMETRY", "SITE"):
                macro.footprint[head] = " ".join(words[1:])
            elif head in ("SIZE", "ORIGIN"):
                values = [word for word in words[1:] if word != "BY"]
                macro.footprint[head] = numbers(values, units, path, number)
            elif head == "FOREIGN":
                macro.footprint[head] = (words[1],) + numbers(words[2:4], units, path, number)
            elif head == "PIN" and len(words) == 2:
                pin = {"name": words[1], "DIRECTION": None, "USE": None, "shapes": []}
            elif head == "OBS":
                block = "OBS"
            elif head == "PROPERTY" or head.startswith("ANTENNA"):
                continue
            elif head == "END" and words[1:] == [macro.name]:
                macro = None
            else:
                raise ReadError(f"{path} line {number}: '{' '.join(words[:6])}' not understood in {macro.name}")
        elif port is None:
            if head in ("DIRECTION", "USE", "SHAPE"):
                pin[head] = " ".join(words[1:])
            elif head.startswith("ANTENNA") or head in ("MUSTJOIN", "TAPERRULE", "NETEXPR", "PROPERTY"):
                continue
            elif head == "PORT":
                port = []
                layer = None
            elif head == "END" and words[1:] == [pin["name"]]:
                if pin["name"] in macro.pins:
                    raise ReadError(f"{path} line {number}: pin {pin['name']} given twice")
                pin["shapes"].sort()
                macro.pins[pin["name"]] = pin
                pin = None
            else:
                raise ReadError(f"{path} line {number}: '{' '.join(words[:6])}' not understood in pin {pin['name']}")
        else:
            if head == "LAYER":
                layer = words[1]
            elif head == "RECT":
                if layer is None or len(words) < 5:
                    raise ReadError(f"{path} line {number}: RECT without a layer or four values")
                corners = numbers(words[-4:], units, path, number)
                port.append((layer, "RECT", corners))
            elif head == "POLYGON":
                if layer is None:
                    raise ReadError(f"{path} line {number}: POLYGON without a layer")
                port.append((layer, "POLYGON", numbers(words[1:], units, path, number)))
            elif head == "CLASS":
                continue
            elif head == "END" and len(words) == 1:
                pin["shapes"].extend(port)
                port = None
            else:
                raise ReadError(f"{path} line {number}: '{' '.join(words[:6])}' not understood in a port of "
                                f"{pin['name']}")
    if not ended:
        raise ReadError(f"{path}: no END LIBRARY, so the file is cut short")
    if not macros:
        raise ReadError(f"{path}: no MACRO")
    return units, macros


def microns(values, units):
    return " ".join(f"{value / units:g}" for value in values)


def shown(value, units):
    if isinstance(value, tuple) and len(value) == 2 and not isinstance(value[0], str):
        return f"{value[0] / units:g} BY {value[1] / units:g}"
    if isinstance(value, tuple):
        return " ".join(part if isinstance(part, str) else f"{part / units:g}" for part in value)
    return "none" if value is None else value


def compare(reference, layout, units):
    differences = []
    for name in sorted(set(reference) | set(layout)):
        if name not in layout:
            differences.append(f"macro {name}: missing")
            continue
        if name not in reference:
            differences.append(f"macro {name}: not in the reference")
            continue
        old, new = reference[name], layout[name]
        for key in FOOTPRINT:
            if old.footprint.get(key) != new.footprint.get(key):
                differences.append(f"macro {name} {key}: {shown(new.footprint.get(key), units)}, "
                                   f"reference {shown(old.footprint.get(key), units)}")
        for pin_name in sorted(set(old.pins) | set(new.pins)):
            if pin_name not in new.pins:
                differences.append(f"pin {pin_name}: missing")
                continue
            if pin_name not in old.pins:
                differences.append(f"pin {pin_name}: not in the reference")
                continue
            old_pin, new_pin = old.pins[pin_name], new.pins[pin_name]
            for key in ("DIRECTION", "USE", "SHAPE"):
                if old_pin.get(key) != new_pin.get(key):
                    differences.append(f"pin {pin_name} {key}: {shown(new_pin.get(key), units)}, "
                                       f"reference {shown(old_pin.get(key), units)}")
            if old_pin["shapes"] != new_pin["shapes"]:
                extra = [shape for shape in new_pin["shapes"] if shape not in old_pin["shapes"]]
                missing = [shape for shape in old_pin["shapes"] if shape not in new_pin["shapes"]]
                if extra:
                    layer, kind, values = extra[0]
                    detail = f"{kind} {layer} {microns(values, units)} is not in the reference"
                elif missing:
                    layer, kind, values = missing[0]
                    detail = f"reference {kind} {layer} {microns(values, units)} is missing"
                else:
                    detail = "shapes given a different number of times"
                differences.append(f"pin {pin_name}: {len(new_pin['shapes'])} shapes, "
                                   f"reference {len(old_pin['shapes'])}; {detail}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="footprint and pins of a block's LEF against a reference LEF")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef", required=True)
    arguments = parser.parse_args()

    try:
        reference_units, reference = read_lef(arguments.reference)
        units, layout = read_lef(arguments.lef)
    except ReadError as error:
        print(f"error: {error}")
        print("compare_lef: FAIL (input could not be read)")
        return 2

    differences = compare(reference, layout, units)
    if units != reference_units:
        differences.insert(0, f"database units: {units}, reference {reference_units}")
    pins = sum(len(macro.pins) for macro in layout.values())
    shapes = sum(len(pin["shapes"]) for macro in layout.values() for pin in macro.pins.values())
    for difference in differences[:SHOWN]:
        print(difference)
    if len(differences) > SHOWN:
        print(f"and {len(differences) - SHOWN} more differences")
    for name, macro in sorted(layout.items()):
        footprint = ", ".join(f"{key} {shown(macro.footprint[key], units)}" for key in FOOTPRINT
                              if key in macro.footprint)
        print(f"macro {name}: {footprint}")
    print(f"compared {len(layout)} macros, {pins} pins and {shapes} pin shapes with {arguments.reference}")
    if differences:
        print(f"compare_lef: FAIL ({len(differences)} differences)")
        return 1
    print("compare_lef: PASS (same footprint and pins)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
