"""Partition sizes from the first synthesis: the figures that the floorplan generators derive heights from."""

import math
import re
from pathlib import Path

# SDFH takes 0.0729 um2 more than the DFFHQN of the same drive
SCAN_DELTA = 0.3645 - 0.2916

# taps and end caps, and the growth from the scan netlist to the routed block
# (placement buffers, clock tree, hold buffers), as shares of the cell area
TAP_SHARE = 0.01
GROWTH = 0.10

MACRO_AREA = {"fakeregfile_128x64": 8.36 * 33.6, "fakeram_256x64": 16.72 * 42.0}


def synth_figures(stat):
    """Standard-cell area, flop count and macro counts from Yosys's synth_stat report."""
    text = Path(stat).read_text()
    area = re.search(r"Chip area for module '\\?\w+':\s*([\d.]+)", text)
    if not area:
        raise SystemExit(f"sizing: no chip area in {stat}")
    macros = {name: 0 for name in MACRO_AREA}
    flops = 0
    for count, name in re.findall(r"^\s+(\d+)\s+\S+\s+(\w+)\s*$", text, re.M):
        if name in macros:
            macros[name] += int(count)
        elif name.startswith("DFFHQN"):
            flops += int(count)
    cells = float(area.group(1)) - sum(MACRO_AREA[m] * n for m, n in macros.items())
    return cells, flops, macros


def planned_cell_area(stat):
    """Cell area the floorplan plans for, with every term, for the derivation printout."""
    cells, flops, macros = synth_figures(stat)
    scan = flops * SCAN_DELTA
    taps = TAP_SHARE * (cells + scan)
    grown = (cells + scan + taps) * (1 + GROWTH)
    terms = [
        ("synthesized cells", cells),
        (f"scan swap, {flops} flops x {SCAN_DELTA:.4f}", scan),
        (f"taps and end caps, {TAP_SHARE:.0%}", taps),
        (f"growth to the routed block, {GROWTH:.0%}", grown - cells - scan - taps),
    ]
    return grown, terms, macros


def free_area(width, height, boxes, halo, step=0.054):
    """Row area of a core: everything outside the macros grown by their halo."""
    columns = int(math.ceil(width / step))
    blocked = 0.0
    for column in range(columns):
        x = (column + 0.5) * step
        spans = sorted((max(0.0, y0 - halo), min(height, y1 + halo))
                       for x0, y0, x1, y1 in boxes if x0 - halo <= x < x1 + halo)
        covered, top = 0.0, 0.0
        for low, high in spans:
            low = max(low, top)
            if high > low:
                covered += high - low
                top = high
        blocked += covered * step
    return width * height - blocked


def snap_up(value, grid):
    return round(math.ceil(round(value / grid, 6)) * grid, 4)
