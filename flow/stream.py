# GDS of the routed block, run by klayout -zz -rd design=DEF -rd lefs="LEF files" -rd cells="GDS files" -rd top=NAME -rd layout=GDS
import pya

# The kit's layer map places every DEF layer, and the LEF paths are absolute, so the vias stand wherever this runs.
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.map_file = layer_map
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = False
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
options.lefdef_config.macro_resolution_mode = 1

source = pya.Layout()
source.read(design, options)
top_index = source.cell(top).cell_index()

# Cells from the DEF are only abstracts, so each is cleared and filled from the kit's own layout. Vias stay.
for cell in source.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for gds in cells.split():
    source.read(gds)

result = pya.Layout()
result.dbu = source.dbu
result.create_cell(top).copy_tree(source.cell(top))
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != top]
if empty:
    raise SystemExit(f"cells without layout: {' '.join(empty[:10])}")
orphans = [cell.name for cell in result.top_cells() if cell.name != top]
if orphans:
    raise SystemExit(f"cells outside the top: {' '.join(orphans[:10])}")
result.write(layout)
print(f"{layout}: {sum(1 for _ in result.each_cell())} cells")
