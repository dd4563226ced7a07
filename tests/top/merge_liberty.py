#!/usr/bin/env python3
"""Join the cell groups of several Liberty files under the first file's library header."""
import gzip
import sys
from pathlib import Path


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


out_path, first, *rest = sys.argv[1:]
text = read(first).rstrip()
if not text.endswith("}"):
    sys.exit(f"{first}: library group not closed")
parts = [text[:-1]]
for path in rest:
    body = read(path)
    start = body.find("\n  cell (")
    if start < 0:
        start = body.find("\ncell (")
    if start < 0:
        sys.exit(f"{path}: no cell group found")
    parts.append(body[start:body.rstrip().rfind("}")])
parts.append("}\n")
Path(out_path).write_text("\n".join(parts))
