#!/usr/bin/env python3
import re
import sys

# POWER GROUPS
# The specification gives each SRAM's power for IR, so the copy keeps every timing group and drops
# the internal power groups and the leakage, which sign-off would add on top.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
kept = []
position = 0
for match in re.finditer(r"^[ \t]*internal_power\s*\(\s*\)\s*\{", text, re.M):
    if match.start() < position:
        continue
    depth = 0
    end = match.end() - 1
    for end in range(match.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    if depth != 0:
        sys.exit(f"{source}: unbalanced internal_power group")
    kept.append(text[position:match.start()])
    position = text.index("\n", end) + 1
kept.append(text[position:])
stripped = re.sub(r"^[ \t]*cell_leakage_power\s*:.*\n", "", "".join(kept), flags=re.M)
if "internal_power" in stripped or "timing" not in stripped:
    sys.exit(f"{source}: power groups left or timing lost")
open(target, "w").write(stripped)
