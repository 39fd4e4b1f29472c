import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file, for the layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# cell layouts, read once each
layouts = []
for path in arguments.gds:
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)
    print(f"read {path}: {layout.cells()} cells")

# The technology file gives the layer map. Its LEF paths count from the DEF's folder,
# so they are replaced by the absolute ones, or the vias would be lost.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = arguments.lef
config.read_lef_with_def = False
config.macro_layouts = layouts
# Cells come from the layouts above, never from LEF geometry. A macro without a layout,
# such as the kit's fakeram, stays an empty cell and a black box for the checks.
config.macro_resolution_mode = 2
options.lefdef_config = config

design = db.Layout()
design.read(arguments.def_file, options)
top = design.top_cell()

empty = sorted(cell.name for cell in design.each_cell() if cell.cell_index() != top.cell_index()
               and cell.is_empty() and cell.child_cells() == 0)
print(f"top cell {top.name}, {design.cells()} cells, empty: {' '.join(empty) or 'none'}")
unexpected = [name for name in empty if not name.startswith("fakeram_")]
if unexpected:
    sys.exit(f"no layout for {' '.join(unexpected)}")

design.write(arguments.out)
print(f"wrote {arguments.out}")
