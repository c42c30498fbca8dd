# GDS merge of the final layout

import glob
import re
import sys

import pya

lef_dir = platform_dir + "/lef"
lef_files = [lef_dir + "/asap7_tech_1x_201209.lef"]
lef_files += sorted(glob.glob(lef_dir + "/asap7sc7p5t_28_*_1x_220121a.lef"))
lef_files += [lef_dir + "/fakeram_256x128.lef", lef_dir + "/fakeram7_256x32.lef"]
cell_gds = sorted(glob.glob(platform_dir + "/gds/asap7sc7p5t_28_*_220121a.gds"))

# The SRAMs are abstracts without a layout in the kit.
allowed_empty = re.compile(r"^fakeram")

# Read the DEF with absolute LEF paths, so that vias do not depend on the working folder
technology = pya.Technology()
technology.load(platform_dir + "/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
print(f"gds: reading {def_file}")
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Empty the LEF views, keep the vias, and read the cells' own layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    print(f"gds: merging {path}")
    layout.read(path)

# Copy the design alone, and refuse cells left without a layout
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != top:
        if allowed_empty.match(cell.name):
            print(f"gds: {cell.name} stays an abstract")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"gds: error: {cell.name} is not used")
        errors += 1

merged.write(gds_file)
print(f"gds: wrote {gds_file} with {errors} errors")
sys.exit(1 if errors else 0)
