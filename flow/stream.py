import pya

# The technology's reader options give the layer map and the pin datatypes. Its
# LEF paths count from the DEF's folder, so the LEFs are named here in full.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
top_cell = layout.cell(top)

# CELLS

# The cells from the LEFs are emptied and filled from the kit's GDS, so each
# stays a cell that the top instantiates. Vias that the DEF defines keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    layout.read(path)

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top_cell.cell_index()]
unexpected = [name for name in empty if not name.startswith("fake")]
print("cells without layout: %s" % (", ".join(sorted(empty)) or "none"))
if unexpected:
    raise RuntimeError("no GDS for %s" % ", ".join(sorted(unexpected)))

# OUTPUT

# Only the top's tree is written, so cells of the kit's GDS that the design does not use are left out.
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(top_cell)
# The flow writes under a temporary name, so the format is named here.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
output.write(gds, save)
print("wrote %s with %d cells" % (gds, output.cells()))
