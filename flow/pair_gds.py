# ============================================================================
# pair_gds.py : merge the routed pair with its cell layouts
# ============================================================================

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]
cell_gds = os.environ["CELL_GDS"].split()
allow_empty = re.compile(os.environ.get("ALLOW_EMPTY", "") or "(?!)")

# ----------------------------------------------------------------------------
# DEF with every LEF named by full path
# ----------------------------------------------------------------------------

# The platform's technology names its LEF relative to the DEF's folder, so a
# DEF read from elsewhere would lose its vias without an error
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lef_files += [os.path.abspath(name) for name in os.environ.get("LEFS", "").split()]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells from LEF become empty shells, filled by the layouts read next
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in cell_gds:
    layout.read(name)

# ----------------------------------------------------------------------------
# Check and write
# ----------------------------------------------------------------------------

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top.name)
merged_top.copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != top.name:
        if allow_empty.fullmatch(cell.name):
            print(f"empty cell allowed: {cell.name}")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    elif cell.name != top.name and not cell.parent_cells():
        print(f"error: cell {cell.name} is not placed")
        errors += 1

merged.write(gds_file)
print(f"wrote {gds_file} with {errors} errors")
sys.exit(1 if errors else 0)
