#!/usr/bin/env python3
"""Flat timing of the whole hierarchy in sta, and the clock tree to every register and SRAM clock pin.

    python3 scripts/flat_timing.py --top hit_scheduler --level hit_scheduler=TOP.v:TOP_{corner}.spef \\
        --level ray_slice=SLICE.v:SLICE_{corner}.spef --level batch_partition=BATCH.v:BATCH_{corner}.spef \\
        --sdc constraints/hit_scheduler_{mode}.sdc --out build/checks/flat_timing [--clocks]

A netlist may be a placed .odb: its netlist and placement-estimated parasitics are written first,
and its clocks stay ideal.
"""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
LIBRARY = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/lib/NLDM"
CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ["func", "shift"]
MACROS = ["fakeregfile_128x64", "fakeram_256x64"]
MACRO_CLOCK_PINS = {"fakeregfile_128x64": ["rclk", "wclk"], "fakeram_256x64": ["clk"]}
INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0
THREADS = int(os.environ.get("CHECK_THREADS", "2"))
TIMEOUT = 3 * 3600


class CheckError(Exception):
    pass


def liberty(corner):
    files = []
    for vt in ("L", "R", "SL"):
        for group, date in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                            ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib")):
            files.append(LIBRARY / f"asap7sc7p5t_{group}_{vt}VT_{CORNERS[corner]}_nldm_{date}")
    files += [LIBRARY / f"{name}.lib" for name in MACROS]
    missing = [str(f) for f in files if not f.is_file()]
    if missing:
        raise CheckError(f"no Liberty file {missing[0]}")
    return files


def run(command, log, env=None):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=TIMEOUT,
                                    env={**os.environ, **(env or {})})
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text().strip().splitlines()[-3:]
        raise CheckError(f"{command[0]} failed ({result.returncode}), see {log}: " + " | ".join(tail))


class Level:
    def __init__(self, text, out):
        name, _, files = text.partition("=")
        source, _, spef = files.partition(":")
        self.name = name
        self.source = Path(source)
        self.spef = spef
        self.placed = self.source.suffix == ".odb"
        if not self.source.is_file():
            raise CheckError(f"{name}: no netlist or database {self.source}")
        if self.placed:
            self.netlist = out / f"{name}.v"
            self.spef = str(out / f"{name}.spef")
        else:
            self.netlist = self.source
        self.instances = []

    def views(self, out):
        """Netlist and estimated parasitics of a placed database."""
        if not self.placed:
            return
        run(["openroad", "-no_init", "-threads", "1", "-exit", str(ROOT / "scripts/placed_views.tcl")],
            out / f"{self.name}_views.log",
            env={"DATABASE": str(self.source.resolve()), "NETLIST": str(self.netlist.resolve()),
                 "SPEF": str(Path(self.spef).resolve()),
                 "LIBERTY": " ".join(str(f) for f in liberty("slow"))})

    def spef_file(self, corner):
        if not self.spef:
            return None
        path = Path(self.spef.format(corner=corner, kit=CORNERS[corner]))
        if not path.is_file():
            raise CheckError(f"{self.name}: no parasitics {path}")
        return path


SESSION = """\
foreach file {{{liberty}}} {{
  read_liberty $file
}}
foreach file {{{netlists}}} {{
  read_verilog $file
}}
link_design {top}
{spefs}
{tree}
read_sdc {sdc}
{propagate}

# The SRAM views are typical only, so their delays carry a 10% derate, as in the partitions' own constraints.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {{*/fakeregfile_128x64 */fakeram_256x64}}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {{*/fakeregfile_128x64 */fakeram_256x64}}]

# summary
puts "FLAT setup [sta::time_sta_ui [sta::worst_slack_cmd max]]"
puts "FLAT hold [sta::time_sta_ui [sta::worst_slack_cmd min]]"
puts "FLAT setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]"

# Drivers without parasitics, leaving out outputs that drive nothing (the tree's dummy loads)
report_parasitic_annotation -report_unannotated > {out}/unannotated.txt
set stream [open {out}/unannotated.txt]
set section ""
array set loaded {{unannotated 0 partial 0}}
while {{[gets $stream line] >= 0}} {{
  if {{[regexp {{^Found \\d+ (partially )?unannotated}} $line -> partly]}} {{
    set section [expr {{$partly eq "" ? "unannotated" : "partial"}}]
  }} elseif {{$section ne "" && [regexp {{^\\s+(\\S+)$}} $line -> name]}} {{
    set pin [sta::find_pin $name]
    set net [get_nets -quiet -of_objects $pin]
    if {{$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
        || [llength [get_ports -quiet -of_objects $net]] > 0}} {{
      incr loaded($section)
    }}
  }}
}}
close $stream
puts "FLAT unannotated $loaded(unannotated)"
puts "FLAT partial $loaded(partial)"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {{fanout cap slew}} -digits 1 > {out}/paths_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > {out}/paths_hold.rpt
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 1 > {out}/endpoints_setup.rpt
report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 1 > {out}/endpoints_hold.rpt
{clocks}
puts "FLAT done"
"""

# Late and early arrival of the rising clock at each sink, in ps.
CLOCK_PINS = """\
set sinks [sta::all_registers -clock_pins]
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"] {{
  foreach pin [get_pins -of_objects $cell] {{
    if {{[get_property $pin name] in {{{macro_pins}}}}} {{
      lappend sinks $pin
    }}
  }}
}}
set stream [open {out}/clock_pins.txt w]
foreach pin $sinks {{
  set vertex [lindex [$pin vertices] 0]
  if {{$vertex eq ""}} {{
    continue
  }}
  foreach side {{max min}} {{
    set paths [$vertex path_iterator rise $side]
    while {{[$paths has_next]}} {{
      set path [$paths next]
      if {{[regexp {{^\\S+ \\S+ \\S+ (\\S+) \\^ \\(clock (prop|ideal)\\)}} [$path tag] -> clock kind]}} {{
        puts $stream "[sta::get_full_name $pin] $clock $kind $side [sta::time_sta_ui [$path arrival]]"
      }}
    }}
    $paths finish
  }}
}}
close $stream
"""


def session(args, levels, mode, corner, out):
    out.mkdir(parents=True, exist_ok=True)
    top = levels[0]
    spefs = []
    for level in levels:
        spef = level.spef_file(corner)
        if spef is None:
            raise CheckError(f"{level.name}: no parasitics given")
        if level is top:
            spefs.append(f"read_spef {spef.resolve()}")
        else:
            for instance in level.instances:
                spefs.append(f"read_spef -path {instance} {spef.resolve()}")
    ideal = any(level.placed for level in levels)
    macro_pins = " ".join(sorted({pin for pins in MACRO_CLOCK_PINS.values() for pin in pins}))
    script = SESSION.format(
        liberty=" ".join(str(f) for f in liberty(corner)),
        netlists=" ".join(str(level.netlist.resolve()) for level in reversed(levels)),
        top=top.name, spefs="\n".join(spefs),
        tree="" if ideal else "set ::clock_tree_built 1",
        propagate="" if ideal else "set_propagated_clock [all_clocks]",
        sdc=(ROOT / args.sdc.format(mode=mode)).resolve() if not Path(args.sdc).is_absolute() else args.sdc.format(mode=mode),
        out=out.resolve(),
        clocks=CLOCK_PINS.format(out=out.resolve(), macro_pins=macro_pins) if mode == "func" else "")
    (out / "session.tcl").write_text(script)
    run(["sta", "-no_init", "-threads", "1", "-exit", str(out / "session.tcl")], out / "sta.log")
    return read_session(out)


def read_session(out):
    figures = {}
    for line in (out / "sta.log").read_text().splitlines():
        if line.startswith("FLAT "):
            fields = line.split()
            if len(fields) == 3:
                figures[fields[1]] = float(fields[2])
            elif fields[1:] != ["done"]:
                raise CheckError(f"unparsed line in {out}/sta.log: {line}")
            else:
                figures["done"] = 1
        # A cell or block that links to nothing would leave its paths out.
        missing = re.search(r"module (\S+) not found", line)
        if missing and not re.match(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$", missing.group(1)):
            raise CheckError(f"{missing.group(1)} has no model in the flat session, see {out}/sta.log")
    for key in ("setup", "hold", "setup_tns", "unannotated", "partial", "done"):
        if key not in figures:
            raise CheckError(f"{out}/sta.log has no {key} figure")
    return figures


def single_drivers(levels):
    """A net with two drivers in a netlist leaves sta to time one of them."""
    import scan_shift
    models, macros = scan_shift.cell_models(ROOT / "build/checks/cells")
    cells = netlist.read_headers([models, macros])
    modules = netlist.read([level.netlist for level in levels])
    tracer = scan_shift.Tracer(modules, cells)
    for level in levels:
        try:
            tracer.single_drivers(level.name, netlist.Connectivity(modules[level.name]))
        except (scan_shift.CheckError, KeyError) as error:
            raise CheckError(f"{level.netlist}: {error}")


def owner_of(name, instances):
    """The level instance that holds a pin, or the top."""
    first = name.split("/")[0]
    return first if "/" in name and first in instances else "(top)"


def worst_by_level(path, instances):
    """Worst endpoint slack inside each level instance, and at the top's own endpoints."""
    worst = {}
    pattern = re.compile(r"^(\S+)\s+(\([^)]*\)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*\((MET|VIOLATED)\)$")
    rows = 0
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line.strip())
        if not match:
            continue
        rows += 1
        endpoint, slack = match.group(1), float(match.group(5))
        owner = owner_of(endpoint, instances)
        worst[owner] = min(worst.get(owner, slack), slack)
    if rows == 0:
        raise CheckError(f"no endpoint rows in {path}")
    return worst


def own_figure(level):
    """The level's own setup figure from the same stage: the flow's metrics for a
    database, signoff's report for its routed netlist."""
    if not level.placed:
        path = level.source.parent.parent / "report.json"
        if path.is_file():
            match = re.search(r'"setup_slack_ns"\s*:\s*(-?[\d.]+)', path.read_text())
            if match:
                return f"{float(match.group(1)) * 1000:.1f} ps (signoff's {path})"
        return f"none in {path}"
    logs = level.source.parent.parent.parent.parent.parent / "logs" / "asap7" / level.source.parent.parent.name / "base"
    for path in sorted(logs.glob(f"{level.source.name[0]}_*.json"), reverse=True):
        match = re.search(r'"(\w+)__timing__setup__ws"\s*:\s*(-?[\d.]+)', path.read_text())
        if match:
            return f"{float(match.group(2)):.1f} ps ({match.group(1)} in the flow's {path})"
    return "no report of its own found"


def clock_report(out, corner, instances):
    sinks = {}
    ideal = False
    for line in (out / "clock_pins.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) != 5:
            raise CheckError(f"unparsed line in {out}/clock_pins.txt: {line}")
        pin, clock, kind, side, time = fields
        ideal |= kind == "ideal"
        entry = sinks.setdefault((clock, pin), {})
        time = float(time)
        entry[side] = max(entry.get(side, time), time) if side == "max" else min(entry.get(side, time), time)
    if not sinks:
        raise CheckError(f"no clock sinks in {out}/clock_pins.txt")
    lines, faults = [], []
    for clock in sorted({clock for clock, _ in sinks}):
        pins = {pin: times for (name, pin), times in sinks.items() if name == clock and "max" in times}
        late = {pin: times["max"] for pin, times in pins.items()}
        if ideal:
            lines.append(f"{corner} {clock}: {len(pins)} sinks, clocks ideal (no tree), no latency to report")
            faults.append(f"{corner} {clock}: clocks are ideal, so no insertion delay or skew is measured")
            continue
        latest = max(late, key=late.get)
        earliest = min(late, key=late.get)
        skew = late[latest] - late[earliest]
        lines.append(f"{corner} {clock}: {len(pins)} sinks, insertion delay {late[earliest]:.1f} to "
                     f"{late[latest]:.1f} ps, skew {skew:.1f} ps")
        lines.append(f"  latest {latest}, earliest {earliest}")
        for owner in sorted(set(instances) | {"(top)"}):
            mine = [time for pin, time in late.items() if owner_of(pin, instances) == owner]
            if mine:
                lines.append(f"  {owner}: {len(mine)} sinks, {min(mine):.1f} to {max(mine):.1f} ps")
        if late[latest] > INSERTION_LIMIT_PS:
            faults.append(f"{corner} {clock}: insertion delay {late[latest]:.1f} ps at {latest}, "
                          f"over {INSERTION_LIMIT_PS:.0f}")
        if skew > SKEW_LIMIT_PS:
            faults.append(f"{corner} {clock}: skew {skew:.1f} ps, over {SKEW_LIMIT_PS:.0f}")
    return lines, faults


def timing(args, levels, instances, lines, faults):
    jobs = [(mode, corner) for mode in args.modes.split(",") for corner in args.corners.split(",")]
    with ThreadPoolExecutor(THREADS) as pool:
        results = dict(zip(jobs, pool.map(
            lambda job: session(args, levels, job[0], job[1], args.out / f"{job[0]}_{job[1]}"), jobs)))

    placed = [level.name for level in levels if level.placed]
    if placed:
        lines.append(f"note: {', '.join(placed)} from placement: estimated parasitics and ideal clocks, "
                     "so these figures are estimates")
    lines.append(f"{'mode':6} {'corner':6} {'setup ps':>9} {'hold ps':>9} {'setup TNS ps':>13}")
    for (mode, corner), figures in results.items():
        lines.append(f"{mode:6} {corner:6} {figures['setup']:9.1f} {figures['hold']:9.1f} "
                     f"{figures['setup_tns']:13.1f}")
        if figures["setup"] < 0:
            faults.append(f"{mode} {corner}: setup slack {figures['setup']:.1f} ps")
        if figures["hold"] < 0:
            faults.append(f"{mode} {corner}: hold slack {figures['hold']:.1f} ps")
        if figures["unannotated"] or figures["partial"]:
            faults.append(f"{mode} {corner}: {figures['unannotated']:.0f} loaded drivers without parasitics, "
                          f"{figures['partial']:.0f} partly without")

    # each level's worst endpoint in the flat session, against its own figure
    worst = {(mode, corner, side): worst_by_level(args.out / f"{mode}_{corner}/endpoints_{side}.rpt", instances)
             for mode, corner in results for side in ("setup", "hold")}
    owners = sorted({owner for table in worst.values() for owner in table})
    lines.append("worst endpoint slack inside each level, setup / hold in ps:")
    lines.append(f"  {'level':10}" + "".join(f"{mode + ' ' + corner:>17}" for mode, corner in results))
    for owner in owners:
        cells = [f"{worst[(m, c, 'setup')].get(owner, float('nan')):.1f} / {worst[(m, c, 'hold')].get(owner, float('nan')):.1f}"
                 for m, c in results]
        lines.append(f"  {owner:10}" + "".join(f"{cell:>17}" for cell in cells))
    lines.append("each level's own setup figure:")
    for level in levels:
        lines.append(f"  {level.name:16} {own_figure(level)}")
    for mode, corner in results:
        lines.append(f"worst paths: {args.out / f'{mode}_{corner}'}/paths_setup.rpt and paths_hold.rpt")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--level", action="append", required=True,
                        help="NAME=NETLIST:SPEF, the top first; SPEF may hold {corner} (slow, fast) or {kit} (SS, FF)")
    parser.add_argument("--sdc", required=True, help="the top's constraints; {mode} is replaced")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--clocks", action="store_true",
                        help="judge the clock tree from the func sessions of an earlier run in the same --out")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    faults, lines = [], []
    try:
        levels = [Level(text, args.out) for text in args.level]
        if levels[0].name != args.top:
            raise CheckError(f"the first level must be the top, {args.top}")
        if not args.clocks:
            with ThreadPoolExecutor(THREADS) as pool:
                list(pool.map(lambda level: level.views(args.out), levels))
        top = netlist.read([levels[0].netlist])
        if not args.clocks:
            single_drivers(levels)
        if args.top not in top:
            raise CheckError(f"no module {args.top} in {levels[0].netlist}")
        for level in levels[1:]:
            level.instances = [name for cell, name, _ in top[args.top].instances if cell == level.name]
            if not level.instances:
                raise CheckError(f"{args.top} has no instance of {level.name}")
        instances = {name: level.name for level in levels[1:] for name in level.instances}

        if args.clocks:
            for corner in args.corners.split(","):
                if not (args.out / f"func_{corner}/clock_pins.txt").is_file():
                    raise CheckError(f"no clock pins from a func {corner} session under {args.out}")
                clock_lines, clock_faults = clock_report(args.out / f"func_{corner}", corner, instances)
                lines += clock_lines
                faults += clock_faults
        else:
            timing(args, levels, instances, lines, faults)
    except (CheckError, netlist.NetlistError, OSError) as error:
        print(f"FAIL flat_timing {args.top}: {error}")
        return 1

    for line in lines:
        print(line)
    for fault in faults:
        print(f"FAIL {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} flat_timing {args.top}: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
