#!/usr/bin/env python3
"""Liberty views of the cells that the late kit removed, from the installed libraries.

The frozen netlist holds banned cells, and the ECO's sign-off reads it for the equivalence check, so each library
that lost cells gets a copy that holds only those cells, under a library name of its own.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "kit"))
import update_kit as kit  # noqa: E402

LIBRARY = re.compile(rb"library\s*\(\s*([^)\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--banned", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    banned = set(args.banned.read_text().split())
    if not banned:
        sys.exit(f"removed views: FAIL ({args.banned} names no cell)")
    args.out.mkdir(parents=True, exist_ok=True)
    for old in args.out.glob("*.lib"):
        old.unlink()

    found = set()
    written = 0
    for path, _, _ in kit.liberty_sources(args.platform):
        text, _ = kit.read_bytes(path)
        cells = kit.scan_cells(text, path.name)
        if not any(name in banned for name, *_ in cells):
            continue

        # everything but the banned cells' groups goes, the library's header and closing brace stay
        pieces = []
        position = 0
        for name, start, end, _ in cells:
            if name in banned:
                found.add(name)
                continue
            head, tail = kit.line_span(text, start, end)
            pieces.append(text[position:head])
            position = tail
        pieces.append(text[position:])
        body, count = LIBRARY.subn(lambda match: b"library (" + match.group(1) + b"_removed)", b"".join(pieces), count=1)
        if count != 1:
            sys.exit(f"removed views: FAIL ({path.name} has no library group)")
        target = args.out / re.sub(r"\.lib(\.gz)?$", "_removed.lib", path.name)
        target.write_bytes(body)
        written += 1

    missing = sorted(banned - found)
    if missing:
        sys.exit(f"removed views: FAIL (no installed view of {', '.join(missing[:5])})")
    print(f"removed views: {written} libraries, {len(found)} cells")


if __name__ == "__main__":
    try:
        main()
    except kit.KitError as error:
        sys.exit(f"removed views: FAIL ({error})")
