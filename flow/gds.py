import argparse
import os
import re
import sys

import klayout.db as db

# ARGUMENTS
parser = argparse.ArgumentParser(description="Stream a routed DEF out with the layouts of its cells and blocks.")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
parser.add_argument("--tech", required=True, help="KLayout technology of the kit, for its layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell, macro and block LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of cells and blocks, read in this order")
parser.add_argument("--empty", default="", help="pattern of the cells that may stay without a layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF WITH THE KIT'S LAYER MAP
# The technology names its LEF files relative to the DEF's folder, so the list is replaced by absolute paths here;
# a LEF that is not found would only cost the vias with a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
print(f"GDS read {args.def_file}: top cell {top.name}, {layout.cells()} cells")

# CELL LAYOUTS
# The DEF brings each cell as its LEF abstract. Those are cleared and filled from the layouts, which overwrite a
# cell of the same name. Vias that the DEF itself defines keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in args.gds:
    layout.read(path, merge)
    print(f"GDS merged {path}")

# CHECK
# Only the cells of the top's tree count; a cell left empty stops the merge unless the pattern allows it.
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.cell_index() != result_top.cell_index()]
allowed = [name for name in empty if args.empty and re.fullmatch(args.empty, name)]
missing = sorted(set(empty) - set(allowed))
for name in sorted(set(allowed)):
    print(f"GDS no layout for {name} (allowed)")
if missing:
    for name in missing:
        print(f"GDS FAIL no layout for {name}")
    sys.exit(1)

# OUTPUT
# Without the library's time stamp, the same layout gives the same file.
save_options = db.SaveLayoutOptions()
save_options.write_timestamp = False
result.write(args.out, save_options)
print(f"GDS wrote {args.out}: {result.cells()} cells")
