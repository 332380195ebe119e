# GDS merge

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--black-box", default="^fakeram")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Name every LEF by its absolute path. The technology file's own LEF paths
# count from the DEF's folder, and a via that the reader can't find is dropped
# with only a warning.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
options.lefdef_config = config

# Read the routed design
print(f"gds: reading {args.def_file}")
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# Collect the masters that the cell libraries draw
library_cells = set()
for path in args.gds:
    library = db.Layout()
    library.read(path)
    library_cells |= {cell.name for cell in library.each_cell()}

# Find the placed masters among the LEF macros, apart from the vias
macros = set()
for path in args.lef:
    with open(path) as lef:
        macros |= {match.group(1) for match in re.finditer(r"^\s*MACRO\s+(\S+)", lef.read(), re.M)}
masters = {layout.cell(index).name for index in top.each_child_cell()} & macros

# Empty every master, so that the library layouts replace the LEF views and
# the SRAMs stay black boxes, as the kit has no layout for them
black_box = re.compile(args.black_box)
boxes = sorted(name for name in masters if black_box.search(name))
missing = sorted(name for name in masters if name not in library_cells and name not in boxes)
if missing:
    sys.exit("gds: no layout for " + ", ".join(missing))
for name in masters:
    layout.cell(name).clear()
print(f"gds: {len(masters)} masters, black boxes {' '.join(boxes)}")

# Merge the cell libraries into the emptied masters
for path in args.gds:
    print(f"gds: merging {path}")
    layout.read(path)

# Check that every placed master but the black boxes has a layout
empty = sorted(name for name in masters
               if not black_box.search(name) and layout.cell(name).is_empty())
if empty:
    sys.exit("gds: masters with no layout: " + ", ".join(empty))

# Keep only the design's own tree
for cell in list(layout.top_cells()):
    if cell.name != args.top:
        cell.prune_cell()

layout.write(args.out)
print(f"gds: wrote {args.out}")
