#!/usr/bin/env python3
"""Compare the layouts of revisions A and B of hit_scheduler.

Passes when the north, south and west pins of B have exactly A's layer and coordinates, the
east pins keep A's order, the partitions stand where they stand in A, and nothing of B (pin,
instance, power or signal wire) reaches into the strip, the east 10% of A's width. Supply
pins, which are the grid's straps, count only for the strip. In A every partition and every
north and south pin must already lie west of the strip. Reads the files that dump_layout.tcl
writes. Exit status 0 on a pass, 1 on a failed rule, 2 on unreadable input.
"""

import argparse
import sys
from collections import defaultdict

STRIP_FRACTION = 0.10
PARTITION_MASTERS = {"ray_slice", "batch_partition"}
TOLERANCE = 0.0005  # um, below the 1 nm manufacturing grid


class Layout:
    def __init__(self, path):
        self.path = path
        self.die = None
        self.pins = defaultdict(list)
        self.insts = {}
        self.shapes = []  # (kind, name, layer, box)
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            unreadable(f"{path}: {error}")
        for number, line in enumerate(lines, 1):
            fields = line.split()
            try:
                if not fields or fields[0].startswith("#"):
                    continue
                kind = fields[0]
                if kind == "die" and len(fields) == 5:
                    self.die = tuple(map(float, fields[1:5]))
                elif kind == "pin" and len(fields) == 7:
                    self.pins[fields[1]].append((fields[2], tuple(map(float, fields[3:7]))))
                elif kind == "inst" and len(fields) == 8:
                    self.insts[fields[1]] = (fields[2], fields[3], tuple(map(float, fields[4:8])))
                elif kind in ("swire", "wire", "supply_pin") and len(fields) == 7:
                    self.shapes.append((kind, fields[1], fields[2], tuple(map(float, fields[3:7]))))
                else:
                    raise ValueError("unknown line")
            except ValueError:
                unreadable(f"{path}:{number}: cannot read '{line}'")
        if self.die is None:
            unreadable(f"{path}: no die line")
        if not self.pins:
            unreadable(f"{path}: no pins")
        if not self.insts:
            unreadable(f"{path}: no instances")

    def edge(self, boxes):
        """Die edge that a pin touches: N, S, E or W."""
        x0, y0, x1, y1 = self.die
        found = set()
        for _, (bx0, by0, bx1, by1) in boxes:
            if abs(by1 - y1) < TOLERANCE:
                found.add("N")
            if abs(by0 - y0) < TOLERANCE:
                found.add("S")
            if abs(bx1 - x1) < TOLERANCE:
                found.add("E")
            if abs(bx0 - x0) < TOLERANCE:
                found.add("W")
        return "".join(sorted(found))


def unreadable(message):
    print(f"check_revisions: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("a", help="layout of revision A")
    parser.add_argument("b", help="layout of revision B")
    args = parser.parse_args()
    a, b = Layout(args.a), Layout(args.b)
    failures = []

    # outlines
    width_a = a.die[2] - a.die[0]
    strip_x = round(a.die[0] + width_a * (1.0 - STRIP_FRACTION), 4)
    if abs(b.die[0] - a.die[0]) > TOLERANCE or abs(b.die[1] - a.die[1]) > TOLERANCE \
            or abs(b.die[3] - a.die[3]) > TOLERANCE:
        failures.append(f"B's die {b.die} does not share A's origin and height {a.die}")
    if abs(b.die[2] - strip_x) > TOLERANCE:
        failures.append(f"B's die ends at x = {b.die[2]}, the strip begins at {strip_x}")

    # pins on the three fixed edges
    if set(a.pins) != set(b.pins):
        only_a = sorted(set(a.pins) - set(b.pins))[:5]
        only_b = sorted(set(b.pins) - set(a.pins))[:5]
        failures.append(f"pin sets differ: only in A {only_a}, only in B {only_b}")
    sides = defaultdict(list)
    for name, boxes in a.pins.items():
        edge = a.edge(boxes)
        if len(edge) != 1:
            failures.append(f"A's pin {name} is on edges '{edge}', not on exactly one")
            continue
        sides[edge].append(name)
    moved = [name for edge in "NSW" for name in sides[edge]
             if name in b.pins and sorted(a.pins[name]) != sorted(b.pins[name])]
    for name in moved[:10]:
        failures.append(f"pin {name} moved: A {a.pins[name]}, B {b.pins[name]}")
    if len(moved) > 10:
        failures.append(f"... {len(moved) - 10} more pins moved")

    # east pins: on B's east edge, same layers, same order from south to north
    east_b = []
    for name in sides["E"]:
        if name not in b.pins:
            continue
        if b.edge(b.pins[name]) != "E":
            failures.append(f"east pin {name} is not on B's east edge")
        east_b.append(name)
    def order(layout, names):
        return sorted(names, key=lambda name: (min(box[1] for _, box in layout.pins[name]), name))
    if order(a, east_b) != order(b, east_b):
        failures.append("east pins are not in A's order in B")
    if [a.pins[n][0][0] for n in east_b] != [b.pins[n][0][0] for n in east_b]:
        failures.append("east pins changed layer")

    # A: partitions and north and south pins west of the strip
    for name, (master, _, box) in a.insts.items():
        if master in PARTITION_MASTERS and box[2] > strip_x + TOLERANCE:
            failures.append(f"A's partition {name} reaches x = {box[2]}, into the strip")
    for name in sides["N"] + sides["S"]:
        if max(box[2] for _, box in a.pins[name]) > strip_x + TOLERANCE:
            failures.append(f"A's pin {name} lies in the strip")

    # B: partitions where A has them, nothing in the strip
    partitions = {n for n, (m, _, _) in a.insts.items() if m in PARTITION_MASTERS}
    if not partitions:
        failures.append("A has no partition instance")
    for name in sorted(partitions):
        if name not in b.insts or b.insts[name][2] != a.insts[name][2]:
            failures.append(f"partition {name} moved or is missing in B")
    inside = []
    for name, boxes in b.pins.items():
        if any(box[2] > strip_x + TOLERANCE for _, box in boxes):
            inside.append(f"pin {name}")
    for name, (master, _, box) in b.insts.items():
        if box[2] > strip_x + TOLERANCE:
            inside.append(f"instance {name} ({master})")
    for kind, name, layer, box in b.shapes:
        if box[2] > strip_x + TOLERANCE:
            inside.append(f"{kind} of {name} on {layer}")
    for item in inside[:10]:
        failures.append(f"B has {item} in the strip")
    if len(inside) > 10:
        failures.append(f"... {len(inside) - 10} more objects of B in the strip")

    print(f"A: die {a.die}, B: die {b.die}, strip from x = {strip_x}")
    print(f"pins compared: north {len(sides['N'])}, south {len(sides['S'])}, west {len(sides['W'])}, "
          f"east {len(east_b)} by order; B objects read: {len(b.insts)} instances, {len(b.shapes)} wires")
    for failure in failures:
        print(f"FAIL {failure}")
    print("check_revisions: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
