#!/usr/bin/env python3
"""Where the detailed router's markers lie: a summary of a DRC report that
detailed_route writes with -output_drc (or that global_route writes as its
congestion report, which has the same layout).

It prints the markers by type and layer, the tiles of --tile um that hold the
most of them, and the instances and nets that the markers name most often,
with the master of each instance when --odb gives the database. A report that
is missing, empty of markers, or holds a line that this script cannot read
fails with exit status 2.

    python3 scripts/drc_markers.py REPORT [--tile 5] [--top 15] [--odb DB]
"""

import argparse
import collections
import re
import sys

TYPE = re.compile(r"^violation type:\s*(.+?)\s*$")
SRCS = re.compile(r"^\s*srcs:\s*(.*?)\s*$")
COMMENT = re.compile(r"^\s*comment:")
BBOX = re.compile(r"^\s*bbox\s*=\s*\(\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\)\s*-\s*"
                  r"\(\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\)\s*on Layer\s*(\S+)\s*$")


def fail(message):
    print(f"drc_markers: {message}", file=sys.stderr)
    sys.exit(2)


def read_report(path):
    try:
        lines = open(path, encoding="utf-8").read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    markers = []
    current = None
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = TYPE.match(line)
        if match:
            current = {"type": match.group(1), "srcs": [], "bbox": None}
            markers.append(current)
            continue
        if current is None:
            fail(f"{path}:{number}: line before the first marker: {line!r}")
        match = SRCS.match(line)
        if match:
            current["srcs"] = match.group(1).split()
            continue
        if COMMENT.match(line):
            continue
        match = BBOX.match(line)
        if match:
            x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
            current["bbox"] = (x0, y0, x1, y1)
            current["layer"] = match.group(5)
            continue
        fail(f"{path}:{number}: unread line: {line!r}")
    if not markers:
        fail(f"{path}: no markers")
    for marker in markers:
        if marker["bbox"] is None:
            fail(f"{path}: marker of type {marker['type']} without a bbox")
    return markers


def masters(odb_path, names):
    import odb  # only inside openroad -python
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    result = {}
    for name in names:
        inst = block.findInst(name)
        result[name] = inst.getMaster().getName() if inst else "?"
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--tile", type=float, default=5.0)
    parser.add_argument("--top", type=int, default=15)
    parser.add_argument("--odb")
    args = parser.parse_args()

    markers = read_report(args.report)
    total = len(markers)
    print(f"markers: {total}")

    by_type = collections.Counter((m["type"], m["layer"]) for m in markers)
    print("\nby type and layer:")
    for (kind, layer), count in by_type.most_common(args.top):
        print(f"  {count:7d}  {kind} on {layer}")

    tiles = collections.Counter()
    for m in markers:
        x0, y0, x1, y1 = m["bbox"]
        tiles[(int((x0 + x1) / 2 // args.tile), int((y0 + y1) / 2 // args.tile))] += 1
    print(f"\ndensest {args.tile:g} um tiles ({len(tiles)} tiles hold markers):")
    running = 0
    for (tx, ty), count in tiles.most_common(args.top):
        running += count
        print(f"  {count:6d}  x {tx * args.tile:8.1f} to {(tx + 1) * args.tile:8.1f}"
              f"  y {ty * args.tile:7.1f} to {(ty + 1) * args.tile:7.1f}"
              f"  (top tiles so far {100.0 * running / total:5.1f}%)")

    columns = collections.Counter()
    rows = collections.Counter()
    for (tx, ty), count in tiles.items():
        columns[tx] += count
        rows[ty] += count
    print(f"\nfullest {args.tile:g} um row bands (y) and columns (x):")
    for (ty, count), (tx, count_x) in zip(rows.most_common(args.top), columns.most_common(args.top)):
        print(f"  y {ty * args.tile:7.1f} to {(ty + 1) * args.tile:7.1f}  {count:7d}"
              f"    x {tx * args.tile:8.1f} to {(tx + 1) * args.tile:8.1f}  {count_x:7d}")

    insts = collections.Counter()
    nets = collections.Counter()
    for m in markers:
        for source in m["srcs"]:
            kind, _, name = source.partition(":")
            if kind == "inst":
                insts[name] += 1
            elif kind == "net":
                nets[name] += 1
    top_insts = insts.most_common(args.top)
    names = masters(args.odb, [name for name, _ in top_insts]) if args.odb else {}
    print("\ninstances named most:")
    for name, count in top_insts:
        print(f"  {count:6d}  {name} {names.get(name, '')}")
    if args.odb and insts:
        by_master = collections.Counter()
        every = masters(args.odb, list(insts))
        for name, count in insts.items():
            by_master[every[name]] += count
        print("\nmasters named most:")
        for master, count in by_master.most_common(args.top):
            print(f"  {count:6d}  {master}")
    print("\nnets named most:")
    for name, count in nets.most_common(args.top):
        print(f"  {count:6d}  {name}")


if __name__ == "__main__":
    main()
