import sys

import klayout.db as db

design, def_file, gds_file, map_file, lefs, views = sys.argv[1:7]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.macro_resolution_mode = 1
config.lef_files = lefs.split(",")
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cells stand in for the LEF views until their own layouts are read over them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
# The memory's own stream holds a few empty cells, which stay allowed.
empty_in_views = set()
for view in views.split(","):
    layout.read(view)
    single = db.Layout()
    single.read(view)
    empty_in_views.update(cell.name for cell in single.each_cell() if cell.is_empty())

result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name not in empty_in_views:
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed")
        errors += 1

# Generated via cells carry the design's name, so that a partition's vias
# never merge with the top's of the same name.
for cell in result.each_cell():
    if cell.name.startswith("VIA"):
        cell.name = f"{design}_{cell.name}"

if errors:
    sys.exit(f"gds: {errors} errors, {gds_file} not written")
# No timestamps, so that the same database always streams the same bytes and
# a rerun of the final stage leaves a signed-off layout as it was.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(gds_file, save)
print(f"gds: wrote {gds_file} with {result.cells()} cells")
