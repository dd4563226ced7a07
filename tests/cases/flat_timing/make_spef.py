#!/usr/bin/env python3
"""Writes the parasitics of the flat timing case into a folder: one capacitance on one
net of each level, so that the case reads a SPEF of each level and most drivers stay
without parasitics."""

import sys
from pathlib import Path

HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE "none"
*VENDOR "none"
*PROGRAM "none"
*VERSION "none"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*D_NET {net} 1.0
*CONN
*I {driver} O
*I {load} I
*CAP
1 {driver} 1.0
*END
"""

folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
(folder / "top.spef").write_text(HEADER.format(design="flat_case", net="inner", driver="own:QN", load="u_block:d"))
(folder / "block.spef").write_text(HEADER.format(design="flat_block", net="a", driver="launch:QN", load="p0:A"))
