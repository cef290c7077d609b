# GDS from the final DEF
#
# Run as: klayout -zz -rd platform_dir=DIR -rd in_def=FILE -rd out_gds=FILE -rd top=NAME -r stream_gds.py

import glob
import os
import re
import sys

import pya

# Flavours of the standard cells that the flow places, and cells that have no layout
FLAVOURS = ("L", "R", "SL")
EMPTY_ALLOWED = re.compile(r"fakeram7_.*")

platform = os.path.abspath(platform_dir)  # noqa: F821, set by -rd
lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")

# Load the derived technology with absolute LEF paths.
# The .lyt names its LEF relative to the DEF's folder, which would drop every via of a DEF
# read from elsewhere with only a warning.
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in FLAVOURS]
lefs += sorted(glob.glob(os.path.join(lef_dir, "fakeram7_*.lef")))
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
print("stream: LEF files\n  " + "\n  ".join(lefs))

# Read the DEF and keep only the top cell and the generated vias
layout = pya.Layout()
layout.read(os.path.abspath(in_def), options)  # noqa: F821
top_index = layout.cell(top).cell_index()  # noqa: F821
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the cell layouts
for flavour in FLAVOURS:
    path = os.path.join(gds_dir, "asap7sc7p5t_28_%s_220121a.gds" % flavour)
    print("stream: reading " + path)
    layout.read(path)

# Copy the top cell's tree into a clean layout, leaving the unused library cells behind
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))  # noqa: F821

# Check for cells without layout and for orphans
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if EMPTY_ALLOWED.match(cell.name):
            print("stream: %s has no layout and stays a black box" % cell.name)
        else:
            print("stream: ERROR %s has no layout" % cell.name)
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:  # noqa: F821
        print("stream: ERROR orphan cell %s" % cell.name)
        errors += 1

final.write(os.path.abspath(out_gds))  # noqa: F821
print("stream: wrote %s with %d cells, %d errors" % (out_gds, final.cells(), errors))  # noqa: F821
sys.exit(1 if errors else 0)
