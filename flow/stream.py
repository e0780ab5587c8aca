"""GDS of the routed block: the DEF read with the kit's layer map, and the cells' own layouts merged in as instances."""
import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split(",")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# The LEF abstracts give way to the cells' GDS. Vias stay, and the SRAMs,
# which have no GDS in the kit, are left as empty cells.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in gds_files.split(","):
    layout.read(gds)

# Only the block's own tree
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)
empty = sorted(cell.name for cell in stream.each_cell() if cell.is_empty())
print(f"stream: {stream.cells()} cells, empty: {' '.join(empty)}")
# Without the write time in the library and cell headers, so that two
# runs of the same database give the same file byte for byte
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
stream.write(out_file, options)
