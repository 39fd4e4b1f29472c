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

# The reader mirrors a flipped block about its placement point instead of within its outline,
# which put the lower row of slices 137 um below the die. Blocks are therefore placed again
# from the DEF, each with its outline's lower-left corner on the placement point.
sizes = {}
for path in arguments.lef:
    macro = None
    block = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro, block = words[1], False
            elif words[:2] == ["CLASS", "BLOCK"]:
                block = True
            elif words[:1] == ["SIZE"] and macro and block:
                sizes[macro] = (float(words[1]), float(words[3]))

placements = []
with open(arguments.def_file) as source:
    text = source.read()
units = float(text.split("UNITS DISTANCE MICRONS", 1)[1].split()[0])
components = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
for entry in components.split(";"):
    words = entry.replace("(", " ").replace(")", " ").split()
    if len(words) < 3 or words[0] != "-" or words[2] not in sizes:
        continue
    status = next(index for index, word in enumerate(words) if word in ("PLACED", "FIXED"))
    x, y = float(words[status + 1]) / units, float(words[status + 2]) / units
    placements.append((words[1], words[2], x, y, words[status + 3]))

for instance in list(top.each_inst()):
    if instance.cell.name in sizes:
        instance.delete()
for name, master, x, y, orientation in placements:
    width, height = sizes[master]
    transforms = {
        "N": db.DCplxTrans(1, 0, False, x, y),
        "S": db.DCplxTrans(1, 180, False, x + width, y + height),
        "FN": db.DCplxTrans(1, 180, True, x + width, y),
        "FS": db.DCplxTrans(1, 0, True, x, y + height),
    }
    if orientation not in transforms:
        sys.exit(f"{name}: orientation {orientation} is not handled")
    transform = transforms[orientation]
    outline = transform * db.DBox(0, 0, width, height)
    if abs(outline.left - x) > 1e-6 or abs(outline.bottom - y) > 1e-6:
        sys.exit(f"{name}: outline {outline} does not start at {x} {y}")
    top.insert(db.DCellInstArray(design.cell(master).cell_index(), transform))
    print(f"{name} {master} {orientation} at {x:.3f} {y:.3f}, outline {outline}")

design.write(arguments.out)
print(f"wrote {arguments.out}")
