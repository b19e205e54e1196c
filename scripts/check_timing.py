#!/usr/bin/env python3
import pathlib
import re
import sys

# PENDING MISSES
# A miss may stand while signoff/pending lists its key, which names the level, the stage and the mode.
pending_file = pathlib.Path("signoff/pending")
pending = set()
if pending_file.exists():
    pending = {line.split()[0] for line in pending_file.read_text().splitlines() if line.strip() and not line.startswith("#")}

failures = 0
for report in sys.argv[1:]:
    path = pathlib.Path(report)
    level = path.parent.name
    stage = path.name.split("_timing")[0]
    mode = path.stem.split("_timing_")[1] if "_timing_" in path.stem else "func"
    if not path.exists():
        print(f"FAIL  {level} {stage}: no timing report {report}")
        failures += 1
        continue
    text = path.read_text()
    figures = {}
    for name, pattern in (("setup_wns", r"worst slack max (\S+)"), ("setup_tns", r"tns max (\S+)"), ("hold_wns", r"worst slack min (\S+)")):
        match = re.search(pattern, text)
        if not match:
            print(f"FAIL  {level} {stage} {mode}: {name} missing from {report}")
            failures += 1
            continue
        figures[name] = float(match[1])
    if "setup_wns" not in figures:
        continue
    key = f"{stage}_{mode}_setup_{level}"
    line = f"{level} {stage} {mode}: setup WNS {figures['setup_wns']:.1f} ps, TNS {figures.get('setup_tns', 0):.1f} ps, hold WNS {figures.get('hold_wns', 0):.1f} ps (ideal clocks)"
    if figures["setup_wns"] >= 0 and key in pending:
        print(f"FAIL  {line}; remove {key} from signoff/pending")
        failures += 1
    elif figures["setup_wns"] >= 0:
        print(f"PASS  {line}")
    elif key in pending:
        print(f"OPEN  {line}, listed as {key}")
    else:
        print(f"FAIL  {line}; list it as {key} in signoff/pending or mend it")
        failures += 1
print("TIMING CHECK", "FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)
