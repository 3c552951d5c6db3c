#!/usr/bin/env python3
import argparse
import gzip
import multiprocessing
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

LIBERTY_NAME = re.compile(r"asap7sc7p5t_\w+?_(R|L|SL)VT_(SS|TT|FF)_nldm_\w+\.lib(\.gz)?$")
SEQUENTIAL = {"ff", "ff_bank", "latch", "latch_bank", "statetable"}
DRIVE = re.compile(r"((?:AOI|OAI)\d+)x(\d*)(?:p(\d+))?_ASAP7_75t_(R|L|SL)$")
MASK = re.compile(rb'"[^"\\]*(?:\\.[^"\\]*)*"|/\*.*?\*/', re.S)
HEADER = re.compile(rb"([A-Za-z_]\w*)\s*\(([^()]*)\)\s*$")
LAYER_FACTOR = {"M1": 1.10, "M2": 1.10, "M3": 1.10, "M4": 1.10, "M5": 1.06, "M6": 1.06, "M7": 1.06}
WIRE_FACTOR = 1.10
METAL_FACTOR = {int(layer[1:]): factor for layer, factor in LAYER_FACTOR.items()}
TOLERANCE = 1e-6


class Faults:
    def __init__(self):
        self.lines = []
        self.checks = 0

    def check(self, condition, message):
        self.checks += 1
        if not condition:
            self.lines.append(message)
        return condition


def load(path):
    data = path.read_bytes()
    packed = data[:2] == b"\x1f\x8b"
    return (gzip.decompress(data) if packed else data), packed


def blank(match):
    text = match.group()
    if text[:1] == b'"':
        return b'"' + b"x" * (len(text) - 2) + b'"'
    return b" " * len(text)


def cell_groups(text):
    """Map each cell of the library to (start, end, sequential), or raise ValueError."""
    masked = MASK.sub(blank, text)
    if masked.count(b'"') % 2 or b"/*" in masked:
        raise ValueError("unterminated string or comment")
    cells = {}
    depth = 0
    boundary = 0
    cell = None
    for match in re.finditer(rb"[{};]", masked):
        mark = match.group()
        if mark == b"{":
            header = HEADER.search(masked, boundary, match.start())
            name = header.group(1).decode() if header else ""
            if depth == 1 and name == "cell":
                argument = text[header.start(2):header.end(2)].strip().strip(b'"').decode()
                if argument in cells:
                    raise ValueError(f"cell {argument} appears twice")
                cell = [argument, header.start(), None, False]
            elif cell and name in SEQUENTIAL:
                cell[3] = True
            depth += 1
        elif mark == b"}":
            depth -= 1
            if depth < 0:
                raise ValueError(f"unbalanced brace at byte {match.start()}")
            if depth == 1 and cell:
                cells[cell[0]] = (cell[1], match.end(), cell[3])
                cell = None
        boundary = match.end()
    if depth:
        raise ValueError("groups left open at the end of the file")
    return cells


def without(text, spans):
    pieces = []
    position = 0
    for start, end in sorted(spans):
        line_start = text.rfind(b"\n", 0, start) + 1
        if text[line_start:start].strip(b" \t") == b"":
            start = line_start
        line_end = text.find(b"\n", end)
        line_end = len(text) if line_end < 0 else line_end + 1
        if text[end:line_end].strip() == b"":
            end = line_end
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    return b"".join(pieces)


def expected_banned(installed):
    banned = {}
    drives = defaultdict(list)
    for name, cells in installed.items():
        flavour = LIBERTY_NAME.match(name).group(1)
        for cell, sequential in cells.items():
            if flavour == "SL" and sequential:
                banned[cell] = "slvt_sequential"
            if cell[:3] in ("AOI", "OAI"):
                match = DRIVE.match(cell)
                if not match or not (match.group(2) or match.group(3)):
                    raise ValueError(f"cannot read the drive of {cell}")
                drive = float(f"{match.group(2) or 0}.{match.group(3) or 0}")
                drives[(match.group(4), match.group(1))].append((drive, cell))
    for group in drives.values():
        unique = sorted(set(group))
        banned[unique[0][1]] = "smallest_drive" if len(unique) > 1 else "single_drive"
    return banned


def compare_liberty(job):
    """Compare one library pair on its own; the banned cells are checked later against every library."""
    source, updated = job
    name = source.name
    faults = Faults()
    try:
        before, packed_before = load(source)
        cells_before = cell_groups(before)
        if not cells_before:
            raise ValueError("no cell groups")
    except (OSError, ValueError, EOFError) as error:
        faults.check(False, f"{name}: installed library cannot be read: {error}")
        return name, None, None, faults.lines, faults.checks
    summary = {cell: sequential for cell, (_, _, sequential) in cells_before.items()}
    if updated is None:
        return name, summary, None, faults.lines, faults.checks
    try:
        after, packed_after = load(updated)
        cells_after = cell_groups(after)
    except (OSError, ValueError, EOFError) as error:
        faults.check(False, f"{name}: cannot be read: {error}")
        return name, summary, None, faults.lines, faults.checks
    faults.check(packed_before == packed_after, f"{name}: compression differs from the installed file")

    for cell, (start, end, _) in cells_after.items():
        if cell in cells_before:
            old_start, old_end, _ = cells_before[cell]
            faults.check(after[start:end] == before[old_start:old_end], f"{name}: text of cell {cell} differs")

    # Rebuild the file from the installed one without the cells that are gone; the names of those
    # cells are held against the banned list afterwards.
    gone = [(start, end) for cell, (start, end, _) in cells_before.items() if cell not in cells_after]
    expected = without(before, gone)
    if not faults.check(expected == after, f"{name}: text outside the banned cells differs"):
        offset = next((index for index, (left, right) in enumerate(zip(expected, after)) if left != right),
                      min(len(expected), len(after)))
        faults.lines[-1] += f" (first at byte {offset} of the updated file)"
    present = {cell: sequential for cell, (_, _, sequential) in cells_after.items()}
    return name, summary, present, faults.lines, faults.checks


def check_cell_names(installed, updated, banned, faults):
    for name, cells_after in updated.items():
        cells_before = installed[name]
        flavour = LIBERTY_NAME.match(name).group(1)
        for cell, sequential in cells_after.items():
            faults.check(cell not in banned, f"{name}: banned cell {cell} is present")
            faults.check(cell in cells_before, f"{name}: cell {cell} is not in the installed library")
            if flavour == "SL":
                faults.check(not sequential, f"{name}: SLVT flop or latch {cell} remains")
            if banned.get(cell) in ("smallest_drive", "single_drive"):
                faults.check(False, f"{name}: smallest AOI/OAI drive {cell} remains")
        for cell in cells_before:
            if cell not in banned:
                faults.check(cell in cells_after, f"{name}: allowed cell {cell} was dropped")


def check_lists(out, banned, faults):
    listed = {}
    try:
        lines = (out / "banned_cells.txt").read_text().splitlines()
        names = (out / "dont_use.txt").read_text().split()
    except OSError as error:
        faults.check(False, f"banned cell list cannot be read: {error}")
        return
    for number, line in enumerate(lines, 1):
        words = line.split()
        if faults.check(len(words) == 2, f"banned_cells.txt:{number}: not a name and a reason"):
            listed[words[0]] = words[1]
    order = [line.split()[0] for line in lines if line.split()]
    faults.check(order == sorted(order), "banned_cells.txt: names are not sorted")
    for cell in sorted(set(banned) | set(listed)):
        faults.check(listed.get(cell) == banned.get(cell),
                     f"banned_cells.txt: {cell} listed as {listed.get(cell)}, expected {banned.get(cell)}")
    faults.check(names == sorted(banned), "dont_use.txt: names differ from the banned cells")


def close(value, expected):
    return abs(value - expected) <= TOLERANCE * abs(expected)


def check_layer_rc(source, updated, faults):
    try:
        before = source.read_text().splitlines()
        after = updated.read_text().splitlines()
    except OSError as error:
        faults.check(False, f"setRC.tcl cannot be read: {error}")
        return
    if not faults.check(len(before) == len(after), "setRC.tcl: line count differs"):
        return
    for number, (old, new) in enumerate(zip(before, after), 1):
        old_words, new_words = old.split(), new.split()
        if not old_words or old_words[0].startswith("#"):
            faults.check(old == new, f"setRC.tcl:{number}: comment or blank line differs")
            continue
        command = " ".join(old_words[:3])
        layer = re.fullmatch(r"set_layer_rc -layer (M\d+)", command)
        if re.fullmatch(r"set_wire_rc -(signal|clock) -resistance", command):
            factor = WIRE_FACTOR
        elif layer:
            factor = LAYER_FACTOR.get(layer.group(1), 1.0)
        elif command.startswith("set_layer_rc -via "):
            factor = 1.0
        else:
            faults.check(False, f"setRC.tcl:{number}: unparsed line {old!r}")
            continue
        if not faults.check(len(old_words) == len(new_words), f"setRC.tcl:{number}: word count differs"):
            continue
        for index, (left, right) in enumerate(zip(old_words, new_words)):
            if index and old_words[index - 1] == "-capacitance":
                try:
                    value, installed = float(right), float(left)
                except ValueError:
                    faults.check(False, f"setRC.tcl:{number}: capacitance {right!r} is not a number")
                    continue
                faults.check(close(value, installed * factor),
                             f"setRC.tcl:{number}: {old_words[2]} capacitance {right} is not {left} x {factor}")
            else:
                faults.check(left == right, f"setRC.tcl:{number}: {old_words[index - 1]} {right} differs from {left}")


RULE_SECTION = re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|OVERUNDER|DIAGUNDER)\b")
RULE_OTHER = re.compile(r"(Extraction Rules for OpenRCX|DIAGMODEL \w+|LayerCount \d+|DensityRate [\d ]+"
                        r"|DensityModel \d+|END DensityModel \d+|WIDTH Table \d+ entries:[ \d.]*|END DIST|)$")
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


def check_rules(source, updated, faults):
    try:
        before = source.read_text().splitlines()
        after = updated.read_text().splitlines()
    except OSError as error:
        faults.check(False, f"rcx_patterns.rules cannot be read: {error}")
        return
    if not faults.check(len(before) == len(after), "rcx_patterns.rules: line count differs"):
        return
    metal = kind = None
    rows = 0
    for number, (old, new) in enumerate(zip(before, after), 1):
        where = f"rcx_patterns.rules:{number}"
        if rows:
            rows -= 1
            old_columns, new_columns = old.split(), new.split()
            if not faults.check(len(old_columns) == 4 and len(new_columns) == 4
                                and all(NUMBER.match(word) for word in old_columns + new_columns),
                                f"{where}: unparsed table row {new!r}"):
                continue
            factor = METAL_FACTOR.get(metal) if kind != "RESOVER" else None
            for index, label in enumerate(("separation", "coupling", "fringe", "resistance")):
                left, right = old_columns[index], new_columns[index]
                if factor and index in (1, 2):
                    faults.check(close(float(right), float(left) * factor),
                                 f"{where}: metal {metal} {kind} {label} {right} is not {left} x {factor}")
                else:
                    faults.check(left == right, f"{where}: metal {metal} {kind} {label} {right} differs from {left}")
            continue
        faults.check(old == new, f"{where}: line differs ({new!r} for {old!r})")
        section = RULE_SECTION.match(old)
        table = re.fullmatch(r"DIST count (\d+) width [\d.]+", old)
        if section:
            metal, kind = int(section.group(1)), section.group(2)
            if re.fullmatch(r"Metal \d+ OVER \d+ UNDER \d+", old):
                kind = "OVERUNDER"
        elif table:
            rows = int(table.group(1))
        elif not RULE_OTHER.match(old):
            faults.check(False, f"{where}: unparsed line {old!r}")
    faults.check(rows == 0, "rcx_patterns.rules: file ends inside a table")


def main():
    parser = argparse.ArgumentParser(description="Compare the late kit release with the installed platform.")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7")
    parser.add_argument("--out", type=Path, default=Path("build/kit"))
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    faults = Faults()

    # installed libraries
    folder = args.platform / "lib" / "NLDM"
    sources = sorted(path for path in folder.glob("asap7sc7p5t_*") if LIBERTY_NAME.match(path.name))
    corners = {LIBERTY_NAME.match(path.name).group(1, 2) for path in sources}
    faults.check(len(corners) == 9, f"installed libraries cover {len(corners)} of the 9 flavour and corner pairs")
    jobs = []
    for path in sources:
        updated = args.out / "lib" / "NLDM" / path.name
        if path.is_symlink():
            faults.check(updated.is_symlink() and os.readlink(updated) == os.readlink(path),
                         f"{path.name}: not linked as installed")
        elif faults.check(updated.is_file() and not updated.is_symlink(), f"{path.name}: missing from the kit"):
            jobs.append((path, updated))
        else:
            jobs.append((path, None))
    installed = {}
    present = {}
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(compare_liberty, jobs)
    for name, summary, cells, lines, checks in results:
        faults.lines += lines
        faults.checks += checks
        if summary is not None:
            installed[name] = summary
        if cells is not None:
            present[name] = cells

    # banned cells
    try:
        banned = expected_banned(installed)
    except ValueError as error:
        faults.check(False, str(error))
        banned = {}
    faults.check(len(banned) > 0, "no banned cells derived from the installed kit")
    check_lists(args.out, banned, faults)
    check_cell_names(installed, present, banned, faults)

    extra = {path.name for path in (args.out / "lib" / "NLDM").glob("*")} - {path.name for path in sources}
    faults.check(not extra, f"kit holds libraries that are not installed: {' '.join(sorted(extra))}")

    # wire capacitance
    check_layer_rc(args.platform / "setRC.tcl", args.out / "setRC.tcl", faults)
    check_rules(args.platform / "rcx_patterns.rules", args.out / "rcx_patterns.rules", faults)

    for line in faults.lines:
        print(line)
    if faults.lines:
        print("check_kit: FAIL")
        return 1
    print(f"check_kit: PASS ({faults.checks} checks)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
