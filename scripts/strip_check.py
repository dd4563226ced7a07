#!/usr/bin/env python3
"""Nothing of revision B's GDS may lie in the east strip that the block gives up.

    python3 scripts/strip_check.py --outline flow/hit_scheduler/generated/A/outline.json --gds B.gds
"""

import argparse
import json
import sys
from pathlib import Path

STRIP_FRACTION = 0.10
TOLERANCE_UM = 0.0005


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--outline", required=True, type=Path, help="revision A's outline, with its die")
    parser.add_argument("--gds", required=True, type=Path, help="revision B's GDS")
    args = parser.parse_args()

    try:
        import klayout.db as kdb
        x0, _, x1, _ = json.loads(args.outline.read_text())["die"]
        strip = x0 + (x1 - x0) * (1 - STRIP_FRACTION)
        if not args.gds.is_file():
            raise FileNotFoundError(f"no GDS {args.gds}")
        layout = kdb.Layout()
        layout.read(str(args.gds))
        tops = layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{len(tops)} top cells in {args.gds}")
        top = tops[0]
        if top.bbox().empty():
            raise ValueError(f"{args.gds} holds no shape")
        crossing = []
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if not box.empty() and box.right > strip + TOLERANCE_UM:
                info = layout.get_info(index)
                crossing.append(f"layer {info.layer}/{info.datatype} reaches x = {box.right:.4f}")
        whole = top.dbbox()
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL strip_check: {type(error).__name__}: {error}")
        return 1

    print(f"{top.name} in {args.gds}: x from {whole.left:.4f} to {whole.right:.4f} um, strip from {strip:.4f} um")
    for item in crossing:
        print(f"FAIL {item}, inside the strip")
    print(f"{'FAIL' if crossing else 'PASS'} strip_check: {len(crossing)} layers in the strip")
    return 1 if crossing else 0


if __name__ == "__main__":
    sys.exit(main())
