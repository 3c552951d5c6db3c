#!/usr/bin/env python3
import argparse
import gzip
import multiprocessing
import os
import re
import sys
from collections import defaultdict
from decimal import Decimal
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
CORNERS = ("SS", "TT", "FF")
LIBERTY_NAME = re.compile(r"asap7sc7p5t_(\w+?)_(R|L|SL)VT_(SS|TT|FF)_nldm_(\w+)\.lib(\.gz)?$")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
DRIVE_NAME = re.compile(r"((?:AOI|OAI)\d+)x(\d*)(?:p(\d+))?_ASAP7_75t_(?:R|L|SL)$")
SEQUENTIAL_GROUPS = {b"ff", b"ff_bank", b"latch", b"latch_bank", b"statetable"}

CAP_FACTORS = {1: Decimal("1.10"), 2: Decimal("1.10"), 3: Decimal("1.10"), 4: Decimal("1.10"),
               5: Decimal("1.06"), 6: Decimal("1.06"), 7: Decimal("1.06")}
# The signal and clock wire RC of the layer file stands for a mix of layers, so it takes the larger
# factor to keep the router's estimates from falling below the extracted values.
WIRE_FACTOR = Decimal("1.10")

TOKEN = re.compile(
    rb'"[^"\\]*(?:\\.[^"\\]*)*"'
    rb"|/\*.*?\*/"
    rb'|(?P<open_string>")'
    rb"|(?P<open_comment>/\*)"
    rb"|(?P<brace>[{}])"
    rb"|(?P<end>;)"
    rb"|\b(?P<keyword>cell|ff|ff_bank|latch|latch_bank|statetable)\s*\(",
    re.S)
GROUP_NAME = re.compile(rb'\s*"?([^"()\s]+)"?\s*\)')


class KitError(Exception):
    pass


def read_bytes(path):
    data = path.read_bytes()
    if data[:2] == b"\x1f\x8b":
        return gzip.decompress(data), True
    return data, False


def line_span(text, start, end):
    head = start
    while head > 0 and text[head - 1] in b" \t":
        head -= 1
    if head > 0 and text[head - 1] != 0x0A:
        head = start
    tail = end
    while tail < len(text) and text[tail] in b" \t\r":
        tail += 1
    if tail < len(text) and text[tail] == 0x0A:
        tail += 1
    elif tail < len(text):
        tail = end
    return head, tail


def scan_cells(text, label):
    """Return (name, start, end, sequential) for every cell group of the library."""
    cells = []
    depth = 0
    pending = None
    current = None
    for match in TOKEN.finditer(text):
        if match.group("open_string") or match.group("open_comment"):
            raise KitError(f"{label}: unterminated string or comment at byte {match.start()}")
        keyword = match.group("keyword")
        if keyword:
            pending = (keyword, match.start(), match.end())
            continue
        if match.group("end"):
            pending = None
            continue
        brace = match.group("brace")
        if brace is None:
            continue
        if brace == b"{":
            if pending and pending[0] == b"cell" and depth == 1:
                name = GROUP_NAME.match(text, pending[2])
                if not name:
                    raise KitError(f"{label}: cell group without a name at byte {pending[1]}")
                current = [name.group(1).decode(), pending[1], None, False]
            elif pending and pending[0] in SEQUENTIAL_GROUPS and current is not None:
                current[3] = True
            pending = None
            depth += 1
        else:
            pending = None
            depth -= 1
            if depth < 0:
                raise KitError(f"{label}: unbalanced closing brace at byte {match.start()}")
            if depth == 1 and current is not None:
                current[2] = match.end()
                cells.append(tuple(current))
                current = None
    if depth != 0:
        raise KitError(f"{label}: {depth} groups left open at the end of the file")
    if not cells:
        raise KitError(f"{label}: no cell groups found")
    return cells


def liberty_sources(platform):
    folder = platform / "lib" / "NLDM"
    sources = []
    for path in sorted(folder.iterdir()):
        match = LIBERTY_NAME.match(path.name)
        if match:
            sources.append((path, match.group(2), match.group(3)))
    found = {(flavour, corner) for _, flavour, corner in sources}
    missing = [f"{flavour}VT_{corner}" for flavour in FLAVOURS for corner in CORNERS
               if (flavour, corner) not in found]
    if missing:
        raise KitError(f"no standard-cell Liberty in {folder} for {', '.join(missing)}")
    return sources


def survey(source):
    path, flavour, corner = source
    text, _ = read_bytes(path)
    cells = scan_cells(text, path.name)
    for name, *_ in cells:
        suffix = CELL_SUFFIX.search(name)
        if not suffix or suffix.group(1) != flavour:
            raise KitError(f"{path.name}: cell {name} does not carry the {flavour} flavour suffix")
    return path.name, flavour, [(name, sequential) for name, _, _, sequential in cells]


def drive_strength(name):
    match = DRIVE_NAME.match(name)
    if not match:
        raise KitError(f"cannot read the drive of {name}")
    whole, fraction = match.group(2), match.group(3)
    if not whole and not fraction:
        raise KitError(f"cannot read the drive of {name}")
    return match.group(1), Decimal(f"{whole or 0}.{fraction or 0}")


def choose_banned(surveys):
    banned = {}
    drives = defaultdict(dict)
    for _, flavour, cells in surveys:
        for name, sequential in cells:
            if sequential and flavour == "SL":
                banned[name] = "slvt_sequential"
            if name.startswith(("AOI", "OAI")):
                function, drive = drive_strength(name)
                drives[(flavour, function)][name] = drive
    for group in drives.values():
        smallest = min(group, key=group.get)
        if list(group.values()).count(group[smallest]) > 1:
            raise KitError(f"two cells share the smallest drive: {sorted(group)}")
        banned[smallest] = "smallest_drive" if len(group) > 1 else "single_drive"
    return banned


def write_liberty(job):
    path, target, banned = job
    text, packed = read_bytes(path)
    kept = []
    position = 0
    removed = []
    for name, start, end, _ in scan_cells(text, path.name):
        if name in banned:
            head, tail = line_span(text, start, end)
            kept.append(text[position:head])
            position = tail
            removed.append(name)
    kept.append(text[position:])
    body = b"".join(kept)
    temporary = target.with_name(target.name + ".tmp")
    if packed:
        with open(temporary, "wb") as handle:
            with gzip.GzipFile(filename="", mode="wb", fileobj=handle, compresslevel=6, mtime=0) as stream:
                stream.write(body)
    else:
        temporary.write_bytes(body)
    os.replace(temporary, target)
    return path.name, removed


def format_like(value, original):
    if "e" in original or "E" in original:
        mantissa = original.lower().split("e")[0]
        digits = len(mantissa.split(".")[1]) if "." in mantissa else 0
        exact = len(value.normalize().as_tuple().digits) - 1
        text = re.sub(r"e([+-])(\d)$", r"e\g<1>0\2", f"{value:.{max(digits, exact)}e}")
        return text.upper() if "E" in original else text
    return format(value.normalize(), "f") if value else original


def scale(token, factor):
    return format_like(Decimal(token) * factor, token)


def write_layer_rc(source, target):
    lines = []
    for number, line in enumerate(source.read_text().splitlines(keepends=True), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            lines.append(line)
            continue
        if words[0] not in ("set_layer_rc", "set_wire_rc"):
            raise KitError(f"{source.name}:{number}: unexpected command {words[0]}")
        factor = None
        if words[0] == "set_wire_rc":
            factor = WIRE_FACTOR
        elif words[1] == "-layer":
            layer = re.fullmatch(r"M(\d+)", words[2])
            if not layer:
                raise KitError(f"{source.name}:{number}: unexpected layer {words[2]}")
            factor = CAP_FACTORS.get(int(layer.group(1)))
        if factor is not None and "-capacitance" in words:
            value = words[words.index("-capacitance") + 1]
            line = re.sub(rf"(-capacitance\s+){re.escape(value)}(?=\s|$)",
                          lambda match: match.group(1) + scale(value, factor), line, count=1)
        lines.append(line)
    target.write_text("".join(lines))


RULE_HEADER = re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|OVERUNDER|DIAGUNDER)( .*)?$")
RULE_FIXED = re.compile(r"(Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount \d+|DensityRate .*"
                        r"|DensityModel \d+|END DensityModel \d+|WIDTH Table \d+ entries:.*|END DIST|)$")
RULE_TABLE = re.compile(r"DIST count (\d+) width \S+$")


def write_rules(source, target):
    """Scale the coupling and fringe columns of every capacitance table on M1 to M7."""
    lines = []
    metal = kind = None
    rows_left = 0
    scaled = 0
    for number, line in enumerate(source.read_text().splitlines(keepends=True), 1):
        body = line.rstrip("\n")
        if rows_left:
            columns = body.split()
            if len(columns) != 4:
                raise KitError(f"{source.name}:{number}: table row without four columns")
            factor = CAP_FACTORS.get(metal)
            if factor is not None and kind != "RESOVER":
                columns[1] = scale(columns[1], factor)
                columns[2] = scale(columns[2], factor)
                line = " ".join(columns) + line[len(body):]
                scaled += 1
            rows_left -= 1
            lines.append(line)
            continue
        header = RULE_HEADER.match(body)
        table = RULE_TABLE.match(body)
        if header:
            metal, kind = int(header.group(1)), header.group(2)
        elif table:
            if metal is None:
                raise KitError(f"{source.name}:{number}: table before any metal section")
            rows_left = int(table.group(1))
        elif not RULE_FIXED.match(body):
            raise KitError(f"{source.name}:{number}: unexpected line {body!r}")
        lines.append(line)
    if rows_left:
        raise KitError(f"{source.name}: file ends inside a table")
    target.write_text("".join(lines))
    return scaled


def main():
    parser = argparse.ArgumentParser(description="Write the late kit release from the installed platform.")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7")
    parser.add_argument("--out", type=Path, default=Path("build/kit"))
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    platform = args.platform.resolve()
    out = args.out
    library_folder = out / "lib" / "NLDM"
    library_folder.mkdir(parents=True, exist_ok=True)
    for stale in library_folder.iterdir():
        stale.unlink()
    (out / "README.txt").unlink(missing_ok=True)

    # survey the libraries
    sources = liberty_sources(platform)
    files = [source for source in sources if not source[0].is_symlink()]
    links = [source for source in sources if source[0].is_symlink()]
    with multiprocessing.Pool(args.jobs) as pool:
        surveys = pool.map(survey, files)
        banned = choose_banned(surveys)

        # libraries without the banned cells
        jobs = [(path, library_folder / path.name, banned) for path, _, _ in files]
        results = dict(pool.map(write_liberty, jobs))

    # A symlinked release is written once and linked again, so the folder reads as the installed one.
    for path, _, _ in links:
        target = os.readlink(path)
        if "/" in target or not (path.parent / target).exists():
            raise KitError(f"{path.name} links outside its folder")
        link = library_folder / path.name
        link.unlink(missing_ok=True)
        link.symlink_to(target)

    # banned cell lists
    names = sorted(banned)
    width = max(len(name) for name in names)
    (out / "banned_cells.txt").write_text("".join(f"{name:<{width}}  {banned[name]}\n" for name in names))
    (out / "dont_use.txt").write_text("".join(f"{name}\n" for name in names))

    # layer RC and extraction rules
    write_layer_rc(platform / "setRC.tcl", out / "setRC.tcl")
    rows = write_rules(platform / "rcx_patterns.rules", out / "rcx_patterns.rules")

    # summary
    counts = defaultdict(int)
    for name, reason in banned.items():
        counts[(reason, CELL_SUFFIX.search(name).group(1))] += 1
    removed = sum(len(cells) for cells in results.values())
    table = [f"{'reason':<18}{'R':>5}{'L':>5}{'SL':>5}"]
    for reason in ("slvt_sequential", "smallest_drive", "single_drive"):
        table.append(f"{reason:<18}" + "".join(f"{counts[(reason, flavour)]:>{5}}" for flavour in FLAVOURS))
    readme = f"""Late kit release for Fennec-L2S

This kit was written by eco/kit/update_kit.py from the platform at {platform}.
Do not edit it by hand.

Liberty
The {len(files)} standard-cell libraries of the R, L and SL flavours at the SS, TT and FF corners
are in lib/NLDM under their installed names. A library that is installed as a symbolic link to a
later release of the same name stem is linked in the same way.
Compressed libraries stay compressed. Every banned cell group was removed, {removed} groups in all,
and every other byte is unchanged. The banned cells are listed with their reason in banned_cells.txt
and by name alone in dont_use.txt.

{chr(10).join(table)}

slvt_sequential is a flop, latch or clock gate of the SL flavour. smallest_drive is the smallest drive
of an AOI or OAI function that has several drives, and single_drive is the only drive of such a
function, which the release bans as well.

Wire capacitance
setRC.tcl multiplies the capacitance of M1 to M4 by 1.10 and of M5 to M7 by 1.06. The signal and clock
wire RC lines are multiplied by 1.10. Resistance, vias and the upper layers are unchanged.
rcx_patterns.rules multiplies the coupling and fringe columns (the second and third) of every
capacitance table of M1 to M4 by 1.10 and of M5 to M7 by 1.06, in {rows} rows. The separation and
resistance columns and the RESOVER resistance tables are unchanged. Scaled values are exact decimal
products of the installed values.
"""
    (out / "README.txt").write_text(readme)
    print(f"update_kit: {len(files)} libraries, {len(names)} banned cells, {removed} cell groups removed, "
          f"{rows} rule rows scaled")


if __name__ == "__main__":
    try:
        main()
    except KitError as error:
        print(f"update_kit: {error}", file=sys.stderr)
        sys.exit(1)
