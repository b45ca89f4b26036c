# GDS merge

import re
import sys

import pya


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# Read the arguments
names = ("def_file", "gds_file", "tech_file", "map_file", "lef_files", "cell_gds", "allow_empty")
arguments = {}
for name in names:
    if name not in globals():
        fail(f"missing argument {name}")
    arguments[name] = globals()[name]
lef_files = arguments["lef_files"].split()
cell_gds = arguments["cell_gds"].split()
allow_empty = re.compile(arguments["allow_empty"])

# Take the reader settings from the technology, with every path absolute
# The technology file names its map file and LEF files relative to the DEF, so
# a DEF read from another folder would lose its vias with only a warning.
technology = pya.Technology()
technology.load(arguments["tech_file"])
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = arguments["map_file"]
config.lef_files = lef_files
config.read_lef_with_def = False

# Read the DEF
layout = pya.Layout()
layout.read(arguments["def_file"], options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    fail(f"the DEF gives {len(top_cells)} top cells")
top = top_cells[0]
print(f"gds: read {arguments['def_file']}, top cell {top.name}")

# List the cells that the design places
placed = set()
for index in top.each_child_cell():
    name = layout.cell(index).name
    if not name.startswith("VIA"):
        placed.add(name)

# Replace each placed cell's LEF view by its layout
provided = set()
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    provided.update(cell.name for cell in library.each_cell())
missing = sorted(placed - provided)
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(missing[:20])}")
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds:
    layout.read(path, replace)
    print(f"gds: merged {path}")

# Drop the library cells that the design does not use
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Check that every cell under the top has a layout
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.bbox().empty() and not allow_empty.fullmatch(cell.name):
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no shapes: {' '.join(sorted(empty)[:20])}")

# Write the GDS
layout.write(arguments["gds_file"])
print(f"gds: wrote {arguments['gds_file']}, {len(placed)} cell types placed")
