# GDS of the routed DEF with the cells' own layouts, run by klayout -zz -r with -rd def, gds, lyt, lefs, cells

import pya

lef_files = lefs.split()
cell_files = cells.split()

# The technology gives the layer map. Its LEF paths count from the DEF's folder, so the LEFs are named here.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# Each cell's LEF view is replaced by its layout, and the cells stay instances. Vias come from the DEF.
used = set()
for instance in top.each_inst():
    if not instance.cell.name.startswith("VIA_"):
        used.add(instance.cell.name)
replaced = set()
for path in cell_files:
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name not in used or cell.name in replaced or not layout.has_cell(cell.name):
            continue
        target = layout.cell(cell.name)
        target.clear()
        target.copy_tree(cell)
        replaced.add(cell.name)

missing = sorted(used - replaced)
print("gds_merge: %d cells from layouts, without layout: %s" % (len(replaced), " ".join(missing) or "none"))
allowed = set(allow_empty.split()) if "allow_empty" in globals() else set()
if set(missing) - allowed:
    raise RuntimeError("cells without layout: " + " ".join(sorted(set(missing) - allowed)))

# A macro without layout stays an empty cell. Its LEF pins would come in as metal, and the SRAM's signal
# pins stand 24 nm from the ends of its own supply pins, under the deck's M4 spacing.
for name in missing:
    layout.cell(name).clear()

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
layout.write(gds, save_options)
print("gds_merge: wrote %s, top cell %s" % (gds, top.name))
