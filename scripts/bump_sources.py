#!/usr/bin/env python3
import re
import sys
import tomllib

# BUMPS
# Bumps stand on a 50 um grid from (25, 25) over the whole die, VDD where column plus row is even and VSS
# elsewhere. Each feeds its own net's M9 strap at three points under its 16 um pad: the VDD strap runs
# 2.8 um west of the bump column and the VSS strap 2.8 um east.
PITCH = 50.0
FIRST = 25.0
STRAP = {"VDD": -2.8, "VSS": 2.8}
PAD_POINTS = (-6.0, 0.0, 6.0)


def die_of(def_file):
    text = open(def_file).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    units = int(match[1])
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    return [int(value) / units for value in match.groups()][2:]


def sources(width, height):
    found = {"VDD": [], "VSS": []}
    column = 0
    while FIRST + column * PITCH + 8 <= width:
        row = 0
        while FIRST + row * PITCH + 8 <= height:
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            x = FIRST + column * PITCH + STRAP[net]
            for offset in PAD_POINTS:
                found[net].append(["M9", round(x, 3), round(FIRST + row * PITCH + offset, 3)])
            row += 1
        column += 1
    return found


def main():
    width, height = die_of(sys.argv[2])
    expected = sources(width, height)
    if sys.argv[1] == "--print":
        for net, points in expected.items():
            print(f"sources.{net} = [" + ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points) + "]")
        return 0
    stated = tomllib.load(open(sys.argv[3], "rb")).get("power", {}).get("sources", {})
    same = all(stated.get(net) == points for net, points in expected.items())
    print(f"BUMP SOURCES {'PASS' if same else 'FAIL'}: {sum(map(len, expected.values()))} points for a die of {width} x {height} um")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
