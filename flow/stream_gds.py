# ------------------------------------------------------------------------------
# stream_gds.py : final GDS from the routed DEF and the cell layouts
# ------------------------------------------------------------------------------

import os
import re
import sys

import pya

TOP = "mullion_fde"
MACROS = ["fakeram7_256x256"]
VTS = ["L", "R", "SL"]

# These globals come from klayout -rd
def_file = os.path.abspath(def_file)  # noqa: F821
gds_file = os.path.abspath(gds_file)  # noqa: F821
platform = os.path.abspath(platform)  # noqa: F821

# ==============================================================================
# Reader setup
# ==============================================================================

# The platform's .lyt names its LEF relative to the DEF's folder, and a DEF
# read from elsewhere then loses its vias with only a warning. The LEFs are
# given here by absolute path instead.
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VTS]
    + [os.path.join(platform, "lef", f"{name}.lef") for name in MACROS]
)
lefdef.read_lef_with_def = False
for path in lefdef.lef_files:
    if not os.path.isfile(path):
        sys.exit(f"stream_gds: no LEF {path}")

# ==============================================================================
# DEF and cell layouts
# ==============================================================================

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(TOP).cell_index()

# Cells keep only the layout from the GDS, and vias keep what DEF gave them
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in VTS]
for path in cell_gds:
    if not os.path.isfile(path):
        sys.exit(f"stream_gds: no GDS {path}")
    layout.read(path)

output = pya.Layout()
output.dbu = layout.dbu
top = output.create_cell(TOP)
top.copy_tree(layout.cell(TOP))

# ==============================================================================
# Checks
# ==============================================================================

# The platform ships no layout for the SRAM, so it stays an empty cell and
# is judged by its LEF
errors = 0
empty_allowed = re.compile("|".join(re.escape(name) for name in MACROS))
for cell in output.each_cell():
    if cell.is_empty() and not empty_allowed.fullmatch(cell.name):
        print(f"stream_gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != TOP and cell.parent_cells() == 0:
        print(f"stream_gds: orphan cell {cell.name}")
        errors += 1

vias = sum(1 for cell in output.each_cell() if cell.name.startswith("VIA_"))
print(f"stream_gds: {output.cells()} cells, {vias} via cells")
if vias == 0:
    print("stream_gds: no via cells, the DEF's vias were lost")
    errors += 1
if errors:
    sys.exit(f"stream_gds: {errors} errors")

output.write(gds_file)
print(f"stream_gds: wrote {gds_file}")
