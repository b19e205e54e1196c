#!/usr/bin/env python3
"""Static IR drop of the die at a multiple of the workload's power, per rail, summed over both levels.

The sign-off runs of the tile and of the top each solve the static drop of every supply net at the power of the
full-load decode run and keep the solver's report in ir/NET.log. A static drop is linear in the currents drawn, so
at k times the power it is k times the reported drop. The tile's drop counts from its own supply pins and the
top's reaches those pins, so the die's worst drop on a rail is at most the sum of the two.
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

failures = 0
for net in ("VDD", "VSS"):
    levels = {level: read_report(folder, net) for level, folder in FOLDERS}
    total = 0.0
    parts = []
    for level, values in levels.items():
        percent = arguments.scale * values["drop"] / supply * 100.0
        total += percent
        parts.append(f"{level} {percent:.2f}% ({arguments.scale:g} x {values['drop'] * 1000:.2f} mV at {values['power'] * 1000:.1f} mW)")
    verdict = "PASS" if total <= arguments.limit else "FAIL"
    if verdict == "FAIL":
        failures += 1
    print(f"{verdict}  {net}: {total:.2f}% of {supply:g} V at {arguments.scale:g} times the workload's power "
          f"(limit {arguments.limit:g}%): " + ", ".join(parts))

print("IR CHECK " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
