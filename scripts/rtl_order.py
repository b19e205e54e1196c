#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE = "rtl/txc_pkg.sv"


def modules():
    """Module name -> (file, names of the modules it instantiates)."""
    found = {}
    for path in sorted((ROOT / "rtl").glob("*.sv")):
        text = re.sub(r"//.*", "", path.read_text())
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for name in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            found[name] = (path.relative_to(ROOT).as_posix(), text)
    return {name: (file, {other for other in found if other != name and re.search(
        rf"^\s*{other}\b\s*(#\s*\(|\w+\s*\()", text, re.M)}) for name, (file, text) in found.items()}


def ordered(top, table, stop=()):
    """Files under top, each after the files of the modules it instantiates; modules in stop are left out."""
    order = []

    def visit(name):
        if name in stop or name not in table:
            return
        file, used = table[name]
        for other in sorted(used):
            visit(other)
        if file not in order:
            order.append(file)

    visit(top)
    return [PACKAGE] + [file for file in order if file != PACKAGE]


def rest_of_top(table):
    """Files of the top that the tile does not use, for the tile's bench."""
    tile_files = ordered("txc_tile", table)
    return [file for file in ordered("txc_top", table, stop={"txc_tile"}) if file not in tile_files]


def write_lists(table):
    for name, files in (("design.json", ordered("txc_top", table)), ("designs/txc_tile.json", ordered("txc_tile", table))):
        path = ROOT / name
        design = json.loads(path.read_text())
        design["files"] = files
        if name != "design.json":
            bench = [file for file in design["bench"]["files"] if not file.startswith("rtl/")]
            design["bench"]["files"] = rest_of_top(table) + bench
        path.write_text(json.dumps(design, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="txc_top")
    parser.add_argument("--check", action="store_true", help="compare design.json and designs/txc_tile.json")
    parser.add_argument("--write", action="store_true", help="rewrite the file lists of both")
    arguments = parser.parse_args()
    table = modules()
    if arguments.write:
        write_lists(table)
    if not arguments.check:
        if not arguments.write:
            print("\n".join(ordered(arguments.top, table)))
        return 0

    # CHECK
    faults = []
    every = sorted(path.relative_to(ROOT).as_posix() for path in (ROOT / "rtl").glob("*.sv"))
    top_files = ordered("txc_top", table)
    tile_files = ordered("txc_tile", table)
    rest = rest_of_top(table)
    design = json.loads((ROOT / "design.json").read_text())
    tile = json.loads((ROOT / "designs/txc_tile.json").read_text())
    if sorted(design["files"]) != every:
        faults.append(f"design.json files differ from rtl/: {sorted(set(every) ^ set(design['files']))}")
    if design["files"] != top_files:
        faults.append("design.json files are not in dependency order")
    if tile["files"] != tile_files:
        faults.append(f"designs/txc_tile.json files differ from those under txc_tile: {tile_files}")
    bench_rtl = [file for file in tile["bench"]["files"] if file.startswith("rtl/")]
    if bench_rtl != rest:
        faults.append(f"designs/txc_tile.json bench files differ from the rest of the RTL: {rest}")
    for fault in faults:
        print("FAIL", fault)
    print("RTL FILE LISTS", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
