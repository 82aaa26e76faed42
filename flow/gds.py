# ----------------------------------------------------------------------------
# gds.py
# Final DEF merged with the kit's cell layouts into GDS
# ----------------------------------------------------------------------------

# Run as: klayout -zz -r flow/gds.py -rd design=NAME -rd def_file=F.def
#   -rd gds_file=F.gds -rd tech_file=KIT.lyt -rd lef_files="A.lef B.lef"
#   -rd cell_gds="C.gds D.gds" -rd allow_empty=REGEXP

import os
import re
import sys

import klayout.db as db

# The reader looks for a relative LEF beside the DEF, and on a miss places
# an empty stand-in whose mirrored copies land a block's width off.
lefs = [os.path.abspath(path) for path in lef_files.split()]
absent = [path for path in lefs if not os.path.isfile(path)]
if absent:
    sys.exit("gds: LEF files not found: " + " ".join(absent))
layouts = cell_gds.split()

# ============================================================================
# DEF with the kit's layer map
# ============================================================================

technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_file}")

# ============================================================================
# Cell layouts
# ============================================================================

# The DEF reader draws each cell from its LEF. Those drawings are cleared,
# and the kit's GDS then fills every cell of the same name, so the cells
# stay instances of the kit's own layouts.
masters = set()
for lef in lefs:
    with open(lef) as source:
        for line in source:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                masters.add(found.group(1))

used = set()
for index in top.each_child_cell():
    used.add(layout.cell(index).name)
for name in used & masters:
    layout.cell(name).clear()

for path in layouts:
    layout.read(path)

# A hardened block's own GDS brings its cells again: it replaces them, so
# that no shape is drawn twice. Only the block and the kit's cells may be
# replaced: this level's via cells are renamed first where the block has
# cells of the same names, which may hold other shapes.
for path in block_gds.split():
    block_layout = db.Layout()
    block_layout.read(path)
    block_names = {cell.name for cell in block_layout.each_cell()}
    for cell in list(layout.each_cell()):
        if cell.name in block_names and cell.name not in masters and cell.name != design:
            cell.name = f"{cell.name}_{design}"
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in block_gds.split():
    layout.read(path, block_options)

# ============================================================================
# Empty cells
# ============================================================================

# Macros without a layout stay as empty cells, which sign-off reads as
# black boxes. Any other empty cell is an error.
empty_allowed = re.compile(allow_empty)
missing = []
for name in sorted(used & masters):
    cell = layout.cell(name)
    if cell.is_empty() and cell.child_cells() == 0:
        if empty_allowed.fullmatch(name):
            print(f"gds: {name} has no layout and stays empty")
        else:
            missing.append(name)
if missing:
    sys.exit("gds: cells without a layout: " + " ".join(missing))

# ============================================================================
# Write
# ============================================================================

save = db.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(gds_file, save)
print(f"gds: wrote {gds_file} with {len(used)} cells under {design}")
