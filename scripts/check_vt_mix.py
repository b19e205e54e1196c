#!/usr/bin/env python3
import argparse
import sys

from census_report import Census, CensusError, threshold, tile_instances

parser = argparse.ArgumentParser(description="SLVT share of the standard cells, per level and over the die.")
parser.add_argument("tile", help="census report of the tile")
parser.add_argument("top", help="census report of the top")
parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
arguments = parser.parse_args()


def mix(census):
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    for master, _, count, _ in census.logic_cells():
        counts[threshold(master)] += count
    return counts


try:
    tile = Census(arguments.tile)
    top = Census(arguments.top)
    instances = tile_instances(top, tile)
    levels = [(tile.level, mix(tile)), (top.level, mix(top))]
except CensusError as error:
    print(f"FAIL  {error}")
    sys.exit(1)

# DIE
die = {vt: len(instances) * levels[0][1][vt] + levels[1][1][vt] for vt in levels[0][1]}
levels.append((f"die ({len(instances)} x {tile.level} + {top.level})", die))

# RESULTS
failures = 0
print(f"{'Level':<34} {'Cells':>9} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'SLVT %':>7}")
for name, counts in levels:
    total = sum(counts.values())
    share = 100.0 * counts["SLVT"] / total if total else 100.0
    print(f"{name:<34} {total:>9} {counts['SLVT']:>8} {counts['LVT']:>8} {counts['RVT']:>8} {share:>7.2f}")
    if total == 0 or share > arguments.limit:
        print(f"FAIL  {name}: SLVT {share:.2f}% of cells, limit {arguments.limit:.0f}%")
        failures += 1
print("VT MIX CHECK", "FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)
