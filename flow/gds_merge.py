import os
import re
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist"]

# The technology's LEF paths would count from the DEF's folder, so every LEF is named by its full path.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", macro + ".lef") for macro in macros]
options.lefdef_config.read_lef_with_def = True

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# cell views from the kit's GDS in place of the LEF abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
streams = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_io", "gds", "sg13g2_io.gds"),
] + [os.path.join(kit, "sg13g2_sram", "gds", macro + ".gds") for macro in macros]
for stream in streams:
    layout.read(stream)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

# the memories' bit-cell kit cells are drawn empty
empty_allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_")
faults = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != top_name and not empty_allowed.match(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        faults += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed")
        faults += 1
if faults:
    sys.exit(1)

merged.write(output)
print(f"gds: {merged.cells()} cells merged into {output}")
