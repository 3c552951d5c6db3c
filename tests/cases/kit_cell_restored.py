#!/usr/bin/env python3
import gzip
import os
import re
import sys

installed, updated, cell = sys.argv[1:4]


def read(path):
    data = open(path, "rb").read()
    return gzip.decompress(data) if data[:2] == b"\x1f\x8b" else data


group = re.search(rb"\n  cell \(" + re.escape(cell.encode()) + rb"\) \{\n.*?\n  \}\n", read(installed), re.S)
if not group:
    sys.exit(f"{cell} not found in {installed}")
text = read(updated)
closing = text.rindex(b"}")
text = text[:closing] + group.group()[1:] + text[closing:]

# write a new file, because the case folder shares its files with the kit by hard links
temporary = updated + ".new"
with open(temporary, "wb") as handle:
    handle.write(gzip.compress(text) if updated.endswith(".gz") else text)
os.replace(temporary, updated)
