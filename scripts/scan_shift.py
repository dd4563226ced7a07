#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist: every chain must flush.

    python3 scripts/scan_shift.py --top ray_slice --netlist build/.../3_place.odb --out build/checks/scan/ray_slice
    python3 scripts/scan_shift.py --top hit_scheduler --netlist TOP.odb --netlist SLICE.odb --netlist BATCH.odb --out DIR
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
LIBRARY = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/lib/NLDM"
CELL_LIBRARIES = [f"asap7sc7p5t_{group}_{vt}VT_TT_nldm_{date}"
                  for vt in ("L", "R", "SL")
                  for group, date in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                                      ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib"))]
MACRO_LIBRARIES = ["fakeregfile_128x64.lib", "fakeram_256x64.lib"]
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")
COMPARE_CYCLES = 256
THREADS = int(os.environ.get("CHECK_THREADS", "2"))

# Read from the Liberty's statetable: the latch opens while CLK is low and
# holds ENA or SE, and GCLK is CLK and the latch. read_liberty leaves it out.
CLOCK_GATE_MODEL = """
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


class CheckError(Exception):
    pass


def run(command, log, cwd=None, timeout=3600):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout,
                                    env={**os.environ, "TMPDIR": "/tmp"})
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text().strip().splitlines()[-5:]
        raise CheckError(f"{command[0]} failed ({result.returncode}), see {log}: " + " | ".join(tail))


# models of the kit's cells and SRAMs, from Liberty
def cell_models(folder):
    models = folder / "asap7_cells.v"
    macros = folder / "asap7_macros.v"
    if models.is_file() and macros.is_file():
        return models, macros
    folder.mkdir(parents=True, exist_ok=True)
    for name in CELL_LIBRARIES + MACRO_LIBRARIES:
        if not (LIBRARY / name).is_file():
            raise CheckError(f"no Liberty file {LIBRARY / name}")
    script = "".join(f"read_liberty -ignore_miss_func {LIBRARY / name}; " for name in CELL_LIBRARIES)
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr {models}.part"], folder / "cells.log")
    script = "".join(f"read_liberty -lib {LIBRARY / name}; " for name in MACRO_LIBRARIES)
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr -blackboxes {macros}.part"], folder / "macros.log")

    # SRAMs are black boxes whose outputs read 0
    stubs = []
    for module in netlist.read_headers([f"{macros}.part"]).values():
        ports = ", ".join(f"{module.directions[p]} {range_text(module, p)}{p}" for p in module.ports)
        driven = "".join(f"  assign {p} = '0;\n" for p in module.ports if module.directions[p] == "output")
        stubs.append(f"module {module.name} ({ports});\n{driven}endmodule\n")
    Path(f"{macros}.part").write_text("".join(stubs))
    os.replace(f"{models}.part", models)
    os.replace(f"{macros}.part", macros)
    return models, macros


def range_text(module, port):
    if port in module.ranges:
        return f"[{module.ranges[port][0]}:{module.ranges[port][1]}] "
    return ""


# gate-level Verilog from a database, or the netlist as given
def netlist_file(path, folder):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no netlist or database {path}")
    if path.suffix != ".odb":
        return path
    verilog = folder / f"{path.parent.parent.name}_{path.stem}.v"
    script = folder / (verilog.stem + "_write.tcl")
    script.write_text(f"read_db {path.resolve()}\n"
                      f"source {ROOT / 'scripts/floating_port_nets.tcl'}\n"
                      "rename_floating_port_nets\n"
                      f"write_verilog {verilog.resolve()}\n")
    run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)], folder / (verilog.stem + "_write.log"))
    return verilog


# chain tracing
class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.connectivity = {}
        self.chains = {}

    def direction(self, cell, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        if CLOCK_GATE.match(cell):
            return "output" if pin == "GCLK" else "input"
        for library in (self.modules, self.cells):
            if cell in library:
                return library[cell].directions.get(base)
        return None

    def module_chains(self, name):
        if name not in self.chains:
            self.chains[name] = self.trace(name)
        return self.chains[name]

    def trace(self, name):
        module = self.modules[name]
        if name not in self.connectivity:
            self.connectivity[name] = netlist.Connectivity(module)
        wiring = self.connectivity[name]
        ins = module.bits("scan_in") if "scan_in" in module.directions else []
        outs = module.bits("scan_out") if "scan_out" in module.directions else []
        if not ins or len(ins) != len(outs):
            raise CheckError(f"{name}: scan_in and scan_out differ in width or are missing")
        self.single_drivers(name, wiring)
        chains = []
        for k in range(len(ins)):
            start = wiring.find(f"scan_in[{k}]")
            end = wiring.find(f"scan_out[{k}]")
            chains.append(self.follow(name, wiring, start, end, k))
        return chains

    def single_drivers(self, name, wiring):
        """A net with two drivers would let the simulator pick one of them."""
        inputs = {wiring.find(bit) for bit in wiring.module.port_bits("input")}
        shared = []
        for net, pins in wiring.pins.items():
            drivers = sum(1 for index, pin in pins
                          if self.direction(wiring.module.instances[index][0], pin) == "output")
            if drivers + (net in inputs) > 1:
                shared.append(net)
        if shared:
            raise CheckError(f"{name}: {len(shared)} nets with more than one driver, such as {shared[:3]}")

    def successors(self, name, wiring, net, parity):
        """Scan steps reached from a net through buffers and inverters."""
        found, pending, seen = [], [(net, parity)], set()
        while pending:
            current, odd = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            found += [("port", current, odd, None)]
            for index, pin in wiring.pins.get(current, []):
                cell, instance, _ = wiring.module.instances[index]
                if self.direction(cell, pin) != "input":
                    continue
                outputs = wiring.nets[index]
                if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    pending.append((outputs["Y"], odd ^ bool(INVERTER.match(cell))))
                elif pin == "SI" and ("QN" in outputs or "Q" in outputs):
                    output = "QN" if "QN" in outputs else "Q"
                    found.append(("flop", (index, outputs[output]), odd ^ (output == "QN"), instance))
                elif cell in self.modules and re.match(r"scan_in\[\d+\]$", pin):
                    found.append(("block", (index, pin), odd, instance))
        return found

    def clock_root(self, wiring, net):
        """The input port behind a clock net, through buffers, inverters and clock gates."""
        inputs = {wiring.find(bit): bit for bit in wiring.module.port_bits("input")}
        for _ in range(1000):
            if net in inputs:
                return inputs[net]
            drivers = [(index, pin) for index, pin in wiring.pins.get(net, [])
                       if self.direction(wiring.module.instances[index][0], pin) == "output"]
            if len(drivers) != 1:
                return None
            index, _ = drivers[0]
            cell = wiring.module.instances[index][0]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = wiring.nets[index].get("A")
            elif CLOCK_GATE.match(cell):
                net = wiring.nets[index].get("CLK")
            else:
                return None
        return None

    def follow(self, name, wiring, net, end, k):
        length, parity, path, clocks = 0, False, [], set()
        while True:
            steps = self.successors(name, wiring, net, parity)
            if any(kind == "port" and place == end for kind, place, _, _ in steps):
                ends = [odd for kind, place, odd, _ in steps if kind == "port" and place == end]
                return {"length": length, "invert": ends[0], "path": path, "clocks": clocks}
            steps = [step for step in steps if step[0] != "port"]
            if len(steps) != 1:
                what = "forks" if steps else "stops"
                raise CheckError(f"{name} chain {k} {what} after {length} flops"
                                 + (f" at {path[-1]}" if path else "") + " without reaching scan_out")
            kind, place, parity, instance = steps[0]
            if kind == "flop":
                index, net = place
                length += 1
                path.append(instance)
                clocks.add(self.clock_root(wiring, wiring.nets[index].get("CLK")))
            else:
                index, pin = place
                cell = wiring.module.instances[index][0]
                inner = self.module_chains(cell)[int(re.search(r"\[(\d+)\]", pin).group(1))]
                length += inner["length"]
                parity ^= inner["invert"]
                for port in inner["clocks"]:
                    clocks.add(self.clock_root(wiring, wiring.nets[index].get(port)) if port else None)
                out_pin = pin.replace("scan_in", "scan_out")
                if out_pin not in wiring.nets[index]:
                    raise CheckError(f"{name}: {instance}.{out_pin} is not connected")
                net = wiring.nets[index][out_pin]
                path.append(f"{instance}/chain{re.search(r'[0-9]+', pin).group(0)}")
            if length > 100000:
                raise CheckError(f"{name} chain {k} loops")


# testbench
def testbench(top, module, chains, clocks, resets, seed):
    lines = ["module scan_tb;"]
    lines.append("  bit clock = 0;")
    lines.append("  always #5 clock = ~clock;")
    width = len(chains)
    lines.append(f"  logic [{width - 1}:0] scan_in = '0;")
    lines.append(f"  wire  [{width - 1}:0] scan_out;")
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif port in clocks:
            connections.append(f".{port}(clock)")
        elif port in resets:
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {top} dut (" + ",\n    ".join(connections) + ");")
    lengths = ", ".join(str(c["length"]) for c in chains)
    inverts = ", ".join(str(int(c["invert"])) for c in chains)
    cycles = max(c["length"] for c in chains) + COMPARE_CYCLES
    lines.append(f"""
  int length [{width}] = '{{{lengths}}};
  bit invert [{width}] = '{{{inverts}}};
  bit sent [{width}][{cycles}];
  int compared [{width}];
  int wrong [{width}];
  int first_wrong [{width}];

  // Sample each scan_out, then change each scan_in, at the falling edge.
  initial begin
    void'($urandom({seed}));
    for (int k = 0; k < {width}; k++) first_wrong[k] = -1;
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clock);
      for (int k = 0; k < {width}; k++) begin
        if (cycle >= length[k]) begin
          compared[k]++;
          if (scan_out[k] !== (sent[k][cycle - length[k]] ^ invert[k])) begin
            wrong[k]++;
            if (first_wrong[k] < 0) first_wrong[k] = cycle;
          end
        end
        sent[k][cycle] = 1'($urandom);
        scan_in[k] = sent[k][cycle];
      end
    end
    for (int k = 0; k < {width}; k++)
      $display("CHAIN %0d length %0d compared %0d wrong %0d first %0d", k, length[k], compared[k], wrong[k],
               first_wrong[k]);
    $display("SHIFT DONE");
    $finish;
  end
endmodule
""")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True,
                        help="gate-level Verilog or .odb; the top's first, then each hardened block's")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--clocks", default="core_clk,fabric_clk,clk")
    parser.add_argument("--resets", default="rst_n,core_rst_n,fabric_rst_n")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    try:
        models, macros = cell_models(ROOT / "build/checks/cells")
        files = [netlist_file(path, args.out) for path in args.netlist]
        print(f"{args.top}: {', '.join(map(str, files))}")
        modules = netlist.read(files)
        if args.top not in modules:
            raise CheckError(f"no module {args.top} in {', '.join(map(str, files))}")
        cells = netlist.read_headers([models, macros])
        used = {cell for module in modules.values() for cell, _, _ in module.instances}
        known = set(modules) | set(cells)
        gates = sorted(cell for cell in used - known if CLOCK_GATE.match(cell))
        unknown = sorted(cell for cell in used - known - set(gates)
                         if not re.match(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$", cell))
        if unknown:
            raise CheckError(f"cells with no model: {', '.join(unknown[:10])}")
        extra = args.out / "extra_cells.v"
        physical = sorted(used - known - set(gates) - set(unknown))
        extra.write_text("".join(CLOCK_GATE_MODEL.format(name=name) for name in gates)
                         + "".join(f"module {name} ();\nendmodule\n" for name in physical))

        tracer = Tracer(modules, cells)
        chains = tracer.module_chains(args.top)
        for k, chain in enumerate(chains):
            clocks = ", ".join(sorted(str(c) for c in chain["clocks"]))
            print(f"  chain {k}: {chain['length']} flops, {'inverting' if chain['invert'] else 'true'}, "
                  f"clocked by {clocks}")
        if any(chain["length"] == 0 for chain in chains):
            raise CheckError("a chain with no flop")

        # Every chain must keep to one clock, since the testbench runs all clocks in phase
        # and would not show a chain that crosses domains.
        mixed = [k for k, chain in enumerate(chains) if len(chain["clocks"]) != 1 or None in chain["clocks"]]
        if mixed:
            raise CheckError(f"chains {mixed[:10]} mix clocks or have a flop whose clock reaches no port")

        bench = args.out / "scan_tb.sv"
        bench.write_text(testbench(args.top, modules[args.top], chains, args.clocks.split(","),
                                   args.resets.split(","), args.seed))
        build = args.out / "obj"
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O1",
                   "--x-assign", "fast", "--x-initial", "fast", "-j", str(THREADS), "--build-jobs", str(THREADS),
                   "--top-module", "scan_tb",
                   # The design runs for a few hundred cycles, so compile time is what counts.
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "--Mdir", str(build), "-o", "scan_tb",
                   str(bench), *map(str, files), str(models), str(macros), str(extra)]
        run(command, args.out / "verilator.log")
        run([str(build / "scan_tb")], args.out / "simulation.log", timeout=3600)

        results = {}
        for line in (args.out / "simulation.log").read_text().splitlines():
            match = re.match(r"CHAIN (\d+) length (\d+) compared (\d+) wrong (\d+) first (-?\d+)$", line)
            if match:
                results[int(match.group(1))] = tuple(map(int, match.groups()[1:]))
            elif line.startswith("CHAIN"):
                raise CheckError(f"unparsed simulation line: {line}")
        if "SHIFT DONE" not in (args.out / "simulation.log").read_text():
            raise CheckError("the simulation did not finish")
    except (CheckError, netlist.NetlistError, OSError) as error:
        print(f"FAIL scan_shift {args.top}: {error}")
        return 1

    faults = []
    for k, chain in enumerate(chains):
        if k not in results:
            faults.append(f"chain {k}: no result from the simulation")
            continue
        length, compared, wrong, first = results[k]
        if compared < COMPARE_CYCLES or wrong:
            faults.append(f"chain {k} ({length} flops): {wrong} of {compared} bits wrong at scan_out, "
                          f"first at cycle {first}")
    for fault in faults:
        print(f"FAIL {fault}")
    flops = sum(chain["length"] for chain in chains)
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} scan_shift {args.top}: {len(chains)} chains, {flops} flops, "
          f"{len(chains) - len(faults)} flushed {COMPARE_CYCLES} bits each")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
