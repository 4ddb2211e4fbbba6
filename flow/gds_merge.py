# GDS merge

import sys

import pya

# Variables given with -rd
def_file = globals()["def_file"]
out_file = globals()["out_file"]
lef_files = globals()["lef_files"].split()
gds_files = globals()["gds_files"].split()
layer_map = globals()["layer_map"]
cell_conflict = globals().get("cell_conflict", "add")
if cell_conflict not in ("add", "skip"):
    print(f"gds merge: cell_conflict must be add or skip, not {cell_conflict}")
    sys.exit(1)

# Read the routed DEF with the LEF views of cells and macros
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds merge: read {def_file}, top cell {top.name}")

# Fill the cells from their GDS. The two SRAM files share their leaf cells, and adding both copies
# draws every shape of those cells twice, so with skip a cell that one file has drawn keeps it.
gds_options = pya.LoadLayoutOptions()
if cell_conflict == "skip":
    gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds in gds_files:
    layout.read(gds, gds_options)
    print(f"gds merge: read {gds}")

# Fail on a placed cell that no GDS has drawn
placed = set()
for instance in top.each_inst():
    placed.add(instance.cell.name)
empty = sorted(name for name in placed if layout.cell(name).is_empty())
if empty:
    print(f"gds merge: no GDS for {', '.join(empty)}")
    sys.exit(1)

# Write the top cell and all below it
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(out_file)
print(f"gds merge: wrote {out_file} with {len(placed)} kinds of cells")
