#!/usr/bin/env python3
"""Print the RTL files of one level in dependency order, as synthesis reads them."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Synthesis takes the kit's clock gate in place of the behavioural wrapper.
SYNTHESIS_VIEWS = {"clock_gate": ROOT / "flow/cells/clock_gate.v"}

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
PACKAGE = re.compile(r"^\s*package\s+(\w+)\s*;", re.M)
IMPORT = re.compile(r"\b(\w+)::")
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*(?:\[[^\]]*\]\s*)?\()", re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def scan(paths):
    modules, packages, text = {}, {}, {}
    for path in paths:
        body = COMMENT.sub("", path.read_text())
        text[path] = body
        for name in MODULE.findall(body):
            modules[name] = path
        for name in PACKAGE.findall(body):
            packages[name] = path
    return modules, packages, text


def order(top, overrides, rtl_dir):
    sources = sorted(p for p in rtl_dir.glob("*.sv"))
    modules, packages, text = scan(sources)
    extra_modules, extra_packages, extra_text = scan(overrides)
    modules.update(extra_modules)
    packages.update(extra_packages)
    text.update(extra_text)

    done, result = set(), []

    def visit(path, chain):
        if path in done:
            return
        if path in chain:
            sys.exit(f"rtl_files: dependency loop through {path}")
        chain = chain + [path]
        body = text[path]
        for name in IMPORT.findall(body):
            if name in packages and packages[name] != path:
                visit(packages[name], chain)
        for name in INSTANCE.findall(body):
            if name in SYNTHESIS_VIEWS:
                if SYNTHESIS_VIEWS[name] not in done:
                    done.add(SYNTHESIS_VIEWS[name])
                    result.append(SYNTHESIS_VIEWS[name])
            elif name in modules and modules[name] != path:
                visit(modules[name], chain)
        done.add(path)
        result.append(path)

    if top not in modules:
        sys.exit(f"rtl_files: no module {top} under {rtl_dir}")
    visit(modules[top], [])
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("--override", nargs="*", default=[], type=Path,
                        help="files that replace the rtl/ file defining the same module")
    parser.add_argument("--rtl-dir", type=Path, default=ROOT / "rtl",
                        help="a frozen copy of rtl/ for a run that must not follow later edits")
    args = parser.parse_args()
    for path in order(args.top, [p.resolve() for p in args.override], args.rtl_dir.resolve()):
        print(path)


if __name__ == "__main__":
    main()
