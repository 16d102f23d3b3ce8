# Stream of the routed design, with the kit's cell and SRAM layouts in place of their abstracts
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
build = os.environ["FLOW_BUILD"]
top_name = "popa_fdp"

# DEF reading
# LEF paths and the layer map are given whole. Relative ones count from the DEF's folder, and
# vias that are not found are dropped with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
]
layout = pya.Layout()
layout.read(os.path.join(build, "final.def"), options)
top = layout.cell(top_name)

# Cell layouts
# The abstracts from LEF are emptied, and the kit's GDS fills the cells of the same name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", "RM_IHPSG13_1P_256x64_c2_bm_bist.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", "RM_IHPSG13_1P_256x32_c2_bm_bist.gds"),
]:
    layout.read(path)

# Top cell alone
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top_name).copy_tree(layout.cell(top_name))

# Every cell filled
# A few frame cells of the SRAM bit array are empty in the kit's own layout.
frames = re.compile(r"RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
empty = [cell.name for cell in stream.each_cell() if cell.is_empty() and not frames.match(cell.name)]
orphans = [cell.name for cell in stream.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
if empty or orphans:
    print(f"empty cells: {empty[:10]}, orphan cells: {orphans[:10]}")
    sys.exit(1)

stream.write(os.path.join(build, "final.gds"))
print(f"final.gds: {stream.cells()} cells")
