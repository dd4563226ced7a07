#!/usr/bin/env python3
"""Write empty stand-ins of the partitions, from their port lists, for linting the top alone."""
import re
import sys
from pathlib import Path

out_dir = Path(sys.argv[1])
out_dir.mkdir(parents=True, exist_ok=True)

for name in ("ray_slice", "batch_partition"):
    text = Path(f"rtl/{name}.sv").read_text()
    header = re.search(r"module\s+\w+\s*(.*?\);)", text, re.S)
    if header is None:
        sys.exit(f"no port list found in rtl/{name}.sv")
    ports = header.group(1)
    imports = "\n".join(line for line in ports.splitlines() if line.strip().startswith("import hs_pkg"))
    port_list = ports[ports.index("("):]
    inputs = re.findall(r"^\s*input\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", port_list, re.M)
    outputs = re.findall(r"^\s*output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", port_list, re.M)
    if not inputs or not outputs:
        sys.exit(f"ports of rtl/{name}.sv not understood")
    lines = [f"// Empty stand-in of {name} for linting the top, written by tests/top/make_lint_stubs.py",
             f"module {name}", imports, port_list, ""]
    lines += [f"  assign {port} = '0;" for port in outputs]
    lines += ["", "  logic unused_inputs;",
              "  assign unused_inputs = ^{" + ", ".join(inputs) + "};", "", "endmodule", ""]
    (out_dir / f"{name}.sv").write_text("\n".join(lines))
