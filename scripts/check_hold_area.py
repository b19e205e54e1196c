#!/usr/bin/env python3
import argparse
import sys

from census_report import Census, CensusError, tile_instances

parser = argparse.ArgumentParser(description="Area of the hold repair's buffers over the standard cell area.")
parser.add_argument("tile", help="census report of the tile")
parser.add_argument("top", help="census report of the top")
parser.add_argument("--limit", type=float, default=7.0, help="hold buffer area must stay under this percentage")
arguments = parser.parse_args()


def areas(census):
    cells = census.logic_cells()
    return (sum(area * hold for _, area, _, hold in cells),
            sum(area * count for _, area, count, _ in cells),
            sum(hold for _, _, _, hold in cells))


try:
    tile = Census(arguments.tile)
    top = Census(arguments.top)
    instances = tile_instances(top, tile)
    levels = [(tile.level, areas(tile)), (top.level, areas(top))]
except CensusError as error:
    print(f"FAIL  {error}")
    sys.exit(1)

# DIE
die = tuple(len(instances) * tile_figure + top_figure for tile_figure, top_figure in zip(levels[0][1], levels[1][1]))
levels.append((f"die ({len(instances)} x {tile.level} + {top.level})", die))

# RESULTS
failures = 0
print(f"{'Level':<34} {'Buffers':>8} {'Hold um2':>10} {'Cells um2':>11} {'Share %':>8}")
for name, (hold_area, cell_area, buffers) in levels:
    share = 100.0 * hold_area / cell_area if cell_area else 100.0
    print(f"{name:<34} {buffers:>8} {hold_area:>10.1f} {cell_area:>11.1f} {share:>8.2f}")
    if cell_area == 0 or share >= arguments.limit:
        print(f"FAIL  {name}: hold buffers {share:.2f}% of cell area, limit under {arguments.limit:.0f}%")
        failures += 1
print("HOLD AREA CHECK", "FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)
