#!/usr/bin/env python3
"""Channels between the partitions and the pin sides of the top, against the specification.

    openroad -python -no_init -exit scripts/top_floorplan_check.py --odb TOP.odb
"""

import argparse
import re
import sys
from pathlib import Path

CHANNEL_LIMIT_UM = 12.0
PARTITIONS = {"ray_slice", "batch_partition"}

# The clock and reset pins enter at the southwest corner. Their group spans about 2 um, so
# 10 um from the corner along either edge leaves room without letting them drift up the edge.
CORNER_REACH_UM = 10.0
CORNER_PORTS = {"core_clk", "fabric_clk", "core_rst_n", "fabric_rst_n"}
SIDES = [
    (r"cand_", "north"),
    (r"disp_", "south"),
    (r"res_", "south"),
    (r"alloc_", "west"),
    (r"ahb_", "west"),
    (r"hit_", "east"),
    (r"scan_(en|in|out)\b", "west"),
]


def wanted_side(name):
    base = re.sub(r"\[\d+\]$", "", name)
    if base in CORNER_PORTS:
        return "southwest"
    for prefix, side in SIDES:
        if re.match(prefix, base):
            return side
    return None


def edges(box, die, tolerance):
    found = []
    if box[3] >= die[3] - tolerance:
        found.append("north")
    if box[1] <= die[1] + tolerance:
        found.append("south")
    if box[0] <= die[0] + tolerance:
        found.append("west")
    if box[2] >= die[2] - tolerance:
        found.append("east")
    return found


def check_pins(block, faults, notes):
    dbu = block.getDbUnitsPerMicron()
    area = block.getDieArea()
    die = [v / dbu for v in (area.xMin(), area.yMin(), area.xMax(), area.yMax())]
    counts = {}
    for bterm in block.getBTerms():
        if str(bterm.getSigType()) in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = wanted_side(name)
        if side is None:
            faults.append(f"pin {name} has no side in the specification")
            continue
        boxes = [[v / dbu for v in (b.xMin(), b.yMin(), b.xMax(), b.yMax())]
                 for pin in bterm.getBPins() for b in pin.getBoxes()]
        if not boxes:
            faults.append(f"pin {name} is not placed")
            continue
        box = boxes[0]
        found = edges(box, die, 0.01)
        if side == "southwest":
            along = box[3] - die[1] if "west" in found else box[2] - die[0]
            if not set(found) & {"west", "south"} or along > CORNER_REACH_UM:
                faults.append(f"pin {name} at ({box[0]:.3f}, {box[1]:.3f}) is not within {CORNER_REACH_UM} um "
                              f"of the southwest corner")
            else:
                notes.append(f"{name} {along:.3f} um from the southwest corner")
        elif side not in found:
            faults.append(f"pin {name} is on {found or 'no edge'}, the specification puts it {side}")
        counts[side] = counts.get(side, 0) + 1
    notes.append("signal pins by side: " + ", ".join(f"{side} {n}" for side, n in sorted(counts.items())))


def check_channels(block, faults, notes):
    dbu = block.getDbUnitsPerMicron()
    boxes = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() in PARTITIONS:
            b = inst.getBBox()
            boxes[inst.getName()] = [v / dbu for v in (b.xMin(), b.yMin(), b.xMax(), b.yMax())]
    if len(boxes) < 2:
        faults.append(f"{len(boxes)} partition instances, no channel to measure")
        return
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            first, second = boxes[a], boxes[b]
            overlap_x = min(first[2], second[2]) - max(first[0], second[0])
            overlap_y = min(first[3], second[3]) - max(first[1], second[1])
            if overlap_x > 0 and overlap_y > 0:
                faults.append(f"{a} overlaps {b}")
                continue
            if overlap_y > 0:
                low, high = (first, second) if first[0] < second[0] else (second, first)
                gap, span = high[0] - low[2], (low[2], high[0], max(first[1], second[1]), min(first[3], second[3]))
                axis = "east-west"
            elif overlap_x > 0:
                low, high = (first, second) if first[1] < second[1] else (second, first)
                gap, span = high[1] - low[3], (max(first[0], second[0]), min(first[2], second[2]), low[3], high[1])
                axis = "north-south"
            else:
                continue
            # only facing edges with no partition between them form a channel
            between = [n for n, c in boxes.items() if n not in (a, b) and c[0] < span[1] and c[2] > span[0]
                       and c[1] < span[3] and c[3] > span[2]]
            if between:
                continue
            notes.append(f"channel {a} to {b} ({axis}): {gap:.3f} um")
            if gap > CHANNEL_LIMIT_UM + 1e-6:
                faults.append(f"channel between {a} and {b} is {gap:.3f} um, over {CHANNEL_LIMIT_UM}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True, type=Path)
    args = parser.parse_args()

    faults, notes = [], []
    try:
        import odb
        if not args.odb.is_file():
            raise FileNotFoundError(f"no database {args.odb}")
        db = odb.dbDatabase.create()
        odb.read_db(db, str(args.odb))
        block = db.getChip().getBlock()
        check_channels(block, faults, notes)
        check_pins(block, faults, notes)
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL top_floorplan_check: {type(error).__name__}: {error}")
        return 1

    print(f"hit_scheduler {args.odb}")
    for note in notes:
        print(f"  {note}")
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL ... {len(faults) - 40} more")
    print(f"{'FAIL' if faults else 'PASS'} top_floorplan_check: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
