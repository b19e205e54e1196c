#!/usr/bin/env python3
import argparse
import pathlib
import re

parser = argparse.ArgumentParser(description="Copy the kit's RVT cell models under every threshold's cell names.")
parser.add_argument("output", help="folder for the copies")
parser.add_argument("sources", nargs="+", help="kit model files of the RVT cells")
arguments = parser.parse_args()

# The LVT and SLVT cells behave as the RVT ones. The kit's files each repeat the shared primitives, which go into a
# file of their own, once each.
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b[^\n]*\n?", re.S | re.M)
output = pathlib.Path(arguments.output)
output.mkdir(parents=True, exist_ok=True)
primitives = {}
for source in map(pathlib.Path, arguments.sources):
    text = source.read_text()
    for match in PRIMITIVE.finditer(text):
        primitives.setdefault(match[1], match[0])
    cells = PRIMITIVE.sub("", text)

    # Register outputs get 10 ps. Without it a flop behind the ring clock mux, a few zero-delay gates later on the
    # clock, can take its neighbour's new value in the same instant, and the chain would seem one flop shorter.
    cells = re.sub(r"\bbuf \((QN?),", r"buf #0.01 (\1,", cells)
    if "_ASAP7_75t_R" not in cells:
        raise SystemExit(f"no RVT cells in {source}")
    for suffix in ("R", "L", "SL"):
        (output / f"{source.stem}_{suffix}.v").write_text(cells.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}"))
(output / "primitives.v").write_text("\n".join(primitives.values()))
print(f"{len(arguments.sources)} model files in three thresholds, {len(primitives)} primitives, in {output}")
