#!/usr/bin/env python3
"""Static IR drop of the die at a multiple of the workload's power, per rail, summed over both levels.

The sign-off runs of the tile and of the top each solve the static drop of every supply net at the power of the
full-load decode run and keep the solver's report in ir/NET.log. A static drop is linear in the currents drawn, so
at k times the power it is k times the reported drop. The tile's drop counts from its own supply pins and the
top's reaches those pins, so the die's worst drop on a rail is at most the sum of the two.

With --shift, the same is judged at the power of scan shift, from the reports of scripts/shift_power.tcl: each
level's drop is taken in the ratio of its shift power to its workload power. Where the top's solve counts the
tiles' power at their pins (its total power is at least that of all tiles in the workload, far above the top's
own cells), the tiles' shift power is added to the top's. This assumes that shift current spreads over a level
like the workload's.
"""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--tile", required=True, help="output folder of the tile's sign-off run")
parser.add_argument("--top", required=True, help="output folder of the top's sign-off run")
parser.add_argument("--scale", type=float, default=1.25, help="multiple of the workload's power")
parser.add_argument("--limit", type=float, default=3.0, help="largest drop per rail, in % of the supply")
parser.add_argument("--shift", nargs=2, metavar=("TILE", "TOP"), help="shift power reports of both levels")
parser.add_argument("--tiles", type=int, default=6, help="tile instances in the top")
arguments = parser.parse_args()

FIELDS = {
    "supply": r"Supply voltage\s*:\s*([-+0-9.eE]+)\s*V",
    "drop": r"Worstcase IR drop\s*:\s*([-+0-9.eE]+)\s*V",
    "power": r"Total power\s*:\s*([-+0-9.eE]+)\s*W",
}


def fail_run(text):
    print(f"FAIL  {text}")
    print("IR CHECK FAIL")
    sys.exit(1)


def read_report(folder, net):
    path = Path(folder) / "ir" / f"{net}.log"
    if not path.is_file():
        fail_run(f"no IR report {path}")
    text = path.read_text()
    if "SCRIPT FINISHED" not in text:
        fail_run(f"{path} did not finish")
    values = {}
    for name, pattern in FIELDS.items():
        found = re.findall(pattern, text)
        if len(found) != 1:
            fail_run(f"{path}: {len(found)} lines of {name}, 1 expected")
        values[name] = float(found[0])
    return values


# The ground net is solved at 0 V, so each rail's drop is taken as a share of the power net's supply.
FOLDERS = (("txc_tile", arguments.tile), ("txc_top", arguments.top))
supplies = {round(read_report(folder, "VDD")["supply"], 6) for _, folder in FOLDERS}
if len(supplies) != 1 or min(supplies) <= 0:
    fail_run(f"VDD was solved at supplies {sorted(supplies)} V, one positive supply expected")
supply = supplies.pop()

def read_shift(path):
    path = Path(path)
    if not path.is_file():
        fail_run(f"no shift power report {path}")
    found = re.findall(r"^shift_power_mw ([-+0-9.eE]+)$", path.read_text(), re.MULTILINE)
    if len(found) != 1:
        fail_run(f"{path}: {len(found)} lines of shift_power_mw, 1 expected")
    return float(found[0])


# Power in mW that each level's solve of the workload and of scan shift stands for.
cases = [("the workload's power", None)]
if arguments.shift:
    shift = {"txc_tile": read_shift(arguments.shift[0]), "txc_top": read_shift(arguments.shift[1])}
    # The sign-off report's power figure counts the tiles whenever the tile's run exists, so it can't tell
    # whether the solve drew their current; the solved power itself can.
    top_solved = read_report(arguments.top, "VDD")["power"] * 1000.0
    tile_solved = read_report(arguments.tile, "VDD")["power"] * 1000.0
    if top_solved >= arguments.tiles * tile_solved:
        shift["txc_top"] += arguments.tiles * shift["txc_tile"]
    cases.append(("the power of scan shift", shift))

failures = 0
for name, shift in cases:
    for net in ("VDD", "VSS"):
        levels = {level: read_report(folder, net) for level, folder in FOLDERS}
        total = 0.0
        parts = []
        for level, values in levels.items():
            ratio = 1.0 if shift is None else shift[level] / (values["power"] * 1000.0)
            percent = arguments.scale * ratio * values["drop"] / supply * 100.0
            total += percent
            power = values["power"] * 1000.0 * ratio
            parts.append(f"{level} {percent:.2f}% ({arguments.scale:g} x {ratio * values['drop'] * 1000:.2f} mV at {power:.1f} mW)")
        verdict = "PASS" if total <= arguments.limit else "FAIL"
        if verdict == "FAIL":
            failures += 1
        print(f"{verdict}  {net}: {total:.2f}% of {supply:g} V at {arguments.scale:g} times {name} "
              f"(limit {arguments.limit:g}%): " + ", ".join(parts))

print("IR CHECK " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
