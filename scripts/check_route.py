#!/usr/bin/env python3
import pathlib
import re
import sys

# PENDING MISSES
# A miss may stand while signoff/pending lists its key, which names the stage, the figure and the level.
pending_file = pathlib.Path("signoff/pending")
pending = set()
if pending_file.exists():
    pending = {line.split()[0] for line in pending_file.read_text().splitlines() if line.strip() and not line.startswith("#")}

failures = 0


def judge(level, name, value, bad, unit=""):
    global failures
    key = f"6_route_{name}_{level}"
    line = f"{level} 6_route: {name} {value}{unit}"
    if bad and key in pending:
        print(f"OPEN  {line}, listed as {key}")
    elif bad:
        print(f"FAIL  {line}; list it as {key} in signoff/pending or mend it")
        failures += 1
    elif key in pending:
        print(f"FAIL  {line}; remove {key} from signoff/pending")
        failures += 1
    else:
        print(f"PASS  {line}")


for folder in sys.argv[1:]:
    level_dir = pathlib.Path(folder)
    level = level_dir.name
    checks_path = level_dir / "6_route_checks.txt"
    timing_path = level_dir / "6_route_timing.txt"
    if not checks_path.exists() or not timing_path.exists():
        print(f"FAIL  {level} 6_route: no route figures in {level_dir}")
        failures += 1
        continue
    checks = dict(re.findall(r"^(\w+) (\d+)$", checks_path.read_text(), re.M))
    for name in ("drc_violations", "antenna_violations", "unrouted_nets"):
        if name not in checks:
            print(f"FAIL  {level} 6_route: {name} missing from {checks_path}")
            failures += 1
            continue
        judge(level, name, int(checks[name]), int(checks[name]) > 0)
    timing = dict(((corner, figure), float(value)) for corner, figure, value in
                  re.findall(r"^(SS|FF) (setup_wns|hold_wns) (\S+)$", timing_path.read_text(), re.M))
    for corner, figure, name in (("SS", "setup_wns", "setup"), ("FF", "hold_wns", "hold")):
        if (corner, figure) not in timing:
            print(f"FAIL  {level} 6_route: {corner} {figure} missing from {timing_path}")
            failures += 1
            continue
        value = timing[(corner, figure)]
        judge(level, name, f"{value:.1f}", value < 0, f" ps at {corner}")
print("ROUTE CHECK", "FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)
