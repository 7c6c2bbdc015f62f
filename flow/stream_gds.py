# ===========================================================================
# stream_gds.py : DEF to GDS with the kit's cell and SRAM layouts
# ===========================================================================

# Run as klayout -zz -r stream_gds.py -rd def_file=... -rd gds=... -rd top=...
# -rd tech=... -rd map_file=... -rd lefs="..." -rd cells="...".

import sys

import pya

# The platform's technology file is read for its DEF options only. Its LEF
# and map paths would count from the DEF's folder, and a LEF missed that way
# loses every via with a warning alone, so both are given in full.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.map_file = map_file

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# Cells come from the kit's GDS, not from their LEF abstracts.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top)
final_top.copy_tree(top_cell)

# Every cell placed in the top must have a layout. Empty cells deeper down
# are the SRAMs' own placeholders.
errors = 0
for instance in final_top.each_inst():
    cell = instance.cell
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
for cell in final.top_cells():
    if cell.cell_index() != final_top.cell_index():
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

# Pins and labels of the top, by layer and datatype
shapes = {}
for index in final.layer_indexes():
    info = final.get_info(index)
    if info.datatype in (2, 25):
        count = final_top.shapes(index).size()
        if count:
            shapes[f"{info.layer}/{info.datatype}"] = count
print("top pin and label shapes:", shapes)

final.write(gds)
print(f"wrote {gds}, {errors} errors")
sys.exit(1 if errors else 0)
