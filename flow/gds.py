import klayout.db as db

# The DEF's cells stand empty, named as their LEF's FOREIGN, until the
# kit's cell and SRAM GDS fill them. Every path is absolute, so the LEFs are
# found wherever the DEF lies.
tech = db.Technology()
tech.load(lyt)
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
for path in cell_gds.split():
    layout.read(path)

empty = []
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.is_empty() and child.child_instances() == 0 and not child.name.startswith("VIA"):
        empty.append(child.name)
if empty:
    raise RuntimeError("gds: no layout for %d cells, such as %s" % (len(empty), ", ".join(sorted(empty)[:5])))

# The top cell and what it holds, without the GDS files' other cells.
result = db.Layout()
result.dbu = layout.dbu
copied = result.create_cell(top.name)
copied.copy_tree(top)

# No dates in the library and structure headers, so that a rebuild from the
# same database gives the same bytes.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
result.write(gds_file, save)
print("gds: %s with %d cells under %s" % (gds_file, copied.child_cells(), top.name))
