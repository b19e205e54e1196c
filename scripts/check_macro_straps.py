#!/usr/bin/env python3
"""Clearance between the macros' pin edges and the M5 power straps of a placed DEF.

The macro grid joins every M5 strap that crosses a macro to the macro's M4 supply bars. Where a strap lies on
the pin edge, the M4 pads of those vias stand within the M4 spacing rule of the router's wires on the signal
pins, so each pin edge must keep a clearance from every strap. Usage:

    check_macro_straps.py DEF MACRO.lef... [--clearance UM]
"""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("lefs", nargs="+")
parser.add_argument("--clearance", type=float, default=0.3)
args = parser.parse_args()


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# PIN EDGES OF THE MACROS
# A macro's pin edge is the side of its outline that all its signal pins touch (west or east, in R0).
masters = {}
for lef in args.lefs:
    text = pathlib.Path(lef).read_text()
    for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        name, body = macro.group(1), macro.group(2)
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if not size:
            fail(f"{lef}: macro {name} has no SIZE")
        width = float(size.group(1))
        xs = []
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
            if "USE POWER" in pin.group(2) or "USE GROUND" in pin.group(2):
                continue
            for rect in re.finditer(r"RECT ([\d.-]+) [\d.-]+ ([\d.-]+) [\d.-]+", pin.group(2)):
                xs += [float(rect.group(1)), float(rect.group(2))]
        if not xs:
            fail(f"{lef}: macro {name} has no signal pin")
        if max(xs) <= 0.5:
            masters[name] = (width, "west")
        elif min(xs) >= width - 0.5:
            masters[name] = (width, "east")
        else:
            fail(f"{lef}: the signal pins of {name} do not stand on one vertical edge")

# MACROS AND STRAPS OF THE DEF
text = pathlib.Path(args.def_file).read_text()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not units:
    fail(f"{args.def_file}: no UNITS DISTANCE")
dbu = float(units.group(1))
components = text[text.find("\nCOMPONENTS"):text.find("\nEND COMPONENTS")]
placed = []
for comp in re.finditer(r"- (\S+) (\S+)\s+\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
    inst, master, x, y, orient = comp.groups()
    if master in masters:
        placed.append((inst, master, int(x) / dbu, orient))
if not placed:
    fail(f"{args.def_file}: no macro of {', '.join(sorted(masters))} is placed")
start, end = text.find("\nSPECIALNETS"), text.find("\nEND SPECIALNETS")
if start < 0 or end < 0:
    fail(f"{args.def_file}: no SPECIALNETS")
straps = []
for strap in re.finditer(r"M5 (\d+) \+ SHAPE STRIPE \( (\d+) (-?\d+) \) \( (\S+) (\S+) \)", text[start:end]):
    width, x = int(strap.group(1)) / dbu, int(strap.group(2)) / dbu
    if strap.group(4) not in ("*", strap.group(2)):
        fail(f"{args.def_file}: an M5 strap that is not vertical at x = {x}")
    straps.append((x - width / 2, x + width / 2))
if not straps:
    fail(f"{args.def_file}: no M5 straps")

# CLEARANCE
# Mirrored about the y axis (FN, S), the pin edge changes sides.
failures = 0
worst = None
for inst, master, x, orient in placed:
    width, side = masters[master]
    flipped = orient in ("FN", "S")
    edge = x if (side == "west") != flipped else x + width
    distance = min(max(0.0, left - edge, edge - right) for left, right in straps)
    if worst is None or distance < worst[0]:
        worst = (distance, inst, edge)
    if distance < args.clearance:
        print(f"FAIL  {inst}: pin edge at x = {edge:.3f} um stands {distance:.3f} um from an M5 strap "
              f"(at least {args.clearance})")
        failures += 1
print(f"{'FAIL' if failures else 'PASS'}  {len(placed)} macros, {len(straps)} M5 straps; the nearest pin edge "
      f"({worst[1]}, x = {worst[2]:.3f} um) stands {worst[0]:.3f} um from a strap")
sys.exit(1 if failures else 0)
