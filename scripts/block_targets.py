#!/usr/bin/env python3
"""Utilization of each partition and the SLVT share of the whole block, on final databases.

    openroad -python -no_init -exit scripts/block_targets.py --top TOP.odb \\
        --partition ray_slice=SLICE.odb --partition batch_partition=BATCH.odb
"""

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import vt_mix  # noqa: E402

UTILIZATION = {"ray_slice": 54.0, "batch_partition": 52.0}

# Once the tree, the repairs and the fill are in, the outline is final, so the routed
# utilization must land within 2 points of the planned figure on either side.
UTILIZATION_BAND = 2.0
SLVT_LIMIT_PCT = 32.0
HALO_UM = 1.08
OTHER = ("FILLER", "DECAP")


def load(path):
    import odb
    if not Path(path).is_file():
        raise FileNotFoundError(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db.getChip().getBlock()


def utilization(block):
    """Cells, taps and clock tree over the core less the macros and their halos, percent."""
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    cells = blocked = 0.0
    halo = HALO_UM * dbu
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box = inst.getBBox()
            x0, y0 = max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin())
            x1, y1 = min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax())
            blocked += max(0, x1 - x0) * max(0, y1 - y0) / dbu ** 2
        elif not master.getName().startswith(OTHER):
            cells += master.getWidth() * master.getHeight() / dbu ** 2
    area = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin()) / dbu ** 2 - blocked
    if area <= 0:
        raise ValueError("no core area outside the macros")
    return 100.0 * cells / area, cells, area


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, type=Path)
    parser.add_argument("--partition", action="append", required=True, help="NAME=DATABASE")
    args = parser.parse_args()

    faults, lines = [], []
    try:
        partitions = dict(text.split("=", 1) for text in args.partition)
        if set(partitions) != set(UTILIZATION):
            raise ValueError(f"give exactly the partitions {sorted(UTILIZATION)}")

        for name, path in sorted(partitions.items()):
            value, cells, area = utilization(load(path))
            target = UTILIZATION[name]
            lines.append(f"{name}: utilization {value:.1f}% ({cells:.0f} um2 of cells in {area:.0f} um2), "
                         f"target {target:.0f}% within {UTILIZATION_BAND:.0f} points")
            if abs(value - target) > UTILIZATION_BAND:
                faults.append(f"{name} utilization {value:.1f}%, target {target:.0f}% "
                              f"within {UTILIZATION_BAND:.0f} points")

        # every copy of a partition counts
        flavours, _, unknown = vt_mix.count(args.top)
        copies = Counter(unknown)
        strangers = sorted(set(copies) - set(partitions))
        if strangers:
            raise ValueError(f"cells of no known library in the top: {strangers}")
        total = Counter(flavours)
        for name, path in partitions.items():
            if copies[name] == 0:
                raise ValueError(f"the top has no instance of {name}")
            inner, _, odd = vt_mix.count(Path(path))
            if odd:
                raise ValueError(f"cells of no known library in {name}: {sorted(odd)[:5]}")
            for flavour, count in inner.items():
                total[flavour] += count * copies[name]
        cells = sum(total.values())
        if cells == 0:
            raise ValueError("no standard cells")
        share = 100.0 * total["SLVT"] / cells
        lines.append(f"block: {cells} cells with " + ", ".join(f"{copies[n]} {n}" for n in sorted(partitions))
                     + "; " + ", ".join(f"{f} {100.0 * total[f] / cells:.1f}%" for f in ("LVT", "RVT", "SLVT", "SRAM")))
        if share > SLVT_LIMIT_PCT:
            faults.append(f"SLVT {share:.1f}% of the block's cells, over {SLVT_LIMIT_PCT:.0f}%")
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL block_targets: {type(error).__name__}: {error}")
        return 1

    for line in lines:
        print(f"  {line}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{'FAIL' if faults else 'PASS'} block_targets: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
