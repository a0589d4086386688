import argparse
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--allow-empty", default="^$", help="cells that may have no shapes, as a regular expression")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# CELL LIBRARIES
libraries = []
for path in args.gds:
    library = kdb.Layout()
    library.read(path)
    libraries.append(library)
known = {cell.name for library in libraries for cell in library.each_cell()}

# DEF
options = kdb.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = args.map
config.read_all_layers = False
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 2  # every macro from its GDS
config.macro_layouts = libraries
config.via_cellname_prefix = "VIA_"
options.lefdef_config = config
layout = kdb.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# CHECKS
faults = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    base = cell.name.split("$")[0]
    if base not in known and cell.parent_cells() and not cell.is_proxy():
        faults.append(f"{cell.name} is used and has no GDS")
    if cell.bbox().empty() and not re.search(args.allow_empty, cell.name):
        faults.append(f"{cell.name} has no shapes")

# PIN SHAPES
# Pins are written on the pin purpose (datatype 2). Each is also put on the drawing purpose, so that
# the metal is there for the decks and for a parent's wires whatever the map did with it.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 2:
        continue
    drawing = layout.layer(info.layer, 0)
    pins = kdb.Region(top.begin_shapes_rec(index))
    missing = pins - kdb.Region(top.begin_shapes_rec(drawing))
    copied += missing.count()
    top.shapes(drawing).insert(missing)

if faults:
    print("\n".join(faults), file=sys.stderr)
    sys.exit(f"merge_gds: {len(faults)} faults, no GDS written")
layout.write(args.out)
print(f"merge_gds: wrote {args.out}, top cell {top.name}, {layout.cells()} cells, {copied} pin shapes added to drawing layers")
