#!/usr/bin/env python3
"""Threshold-voltage mix of a mapped netlist or a placed database, held to the specification's SLVT share.

A database is read under OpenROAD's Python: openroad -python -no_init -exit scripts/vt_mix.py FILE.odb
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT_PCT = 32.0

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL|SRAM)$")
MACROS = {"fakeregfile_128x64", "fakeram_256x64"}

# one instance statement: cell name, instance name (plain or escaped), open parenthesis
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign"}


def cells_of(path):
    if path.suffix == ".odb":
        import odb
        db = odb.dbDatabase.create()
        odb.read_db(db, str(path))
        for inst in db.getChip().getBlock().getInsts():
            yield inst.getMaster().getName()
        return
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    for cell, _ in STATEMENT.findall(text):
        if cell not in KEYWORDS:
            yield cell


def count(path):
    flavours, kinds, unknown = Counter(), Counter(), Counter()
    for cell in cells_of(path):
        if cell in MACROS:
            kinds["macro"] += 1
            continue
        match = CELL.match(cell)
        if not match:
            unknown[cell] += 1
            continue
        base, flavour = match.groups()
        flavours[FLAVOURS[flavour]] += 1
        if base.startswith(("DFF", "SDF")):
            kinds["flop"] += 1
        elif base.startswith("ICG"):
            kinds["clock gate"] += 1
        elif base.startswith(("BUF", "HB")):
            kinds["buffer"] += 1
        elif base.startswith("TAPCELL"):
            kinds["tap"] += 1
        elif base.startswith(("FILLER", "DECAP")):
            kinds["fill"] += 1
            flavours[FLAVOURS[flavour]] -= 1
        else:
            kinds["logic"] += 1
    return flavours, kinds, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="a Verilog netlist or an .odb database")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="largest SLVT share, percent")
    args = parser.parse_args()

    if not args.netlist.is_file():
        print(f"FAIL vt_mix: no netlist {args.netlist}")
        return 1
    flavours, kinds, unknown = count(args.netlist)
    total = sum(flavours.values())
    if unknown:
        print(f"FAIL vt_mix: cells of no known library: {dict(unknown)}")
        return 1
    if total == 0:
        print(f"FAIL vt_mix: no standard cells in {args.netlist}")
        return 1

    print(f"cells of {args.netlist}")
    print(f"standard cells {total}")
    for kind in ("flop", "clock gate", "buffer", "logic", "tap", "macro", "fill"):
        print(f"  {kind:<10} {kinds[kind]:>7}")
    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"  {flavour:<10} {flavours[flavour]:>7} {100.0 * flavours[flavour] / total:6.1f}%")
    share = 100.0 * flavours["SLVT"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} vt_mix: SLVT {share:.1f}% of cells, limit {args.limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
