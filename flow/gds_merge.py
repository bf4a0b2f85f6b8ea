# GDS of the block: the routed DEF with the kit's cell and SRAM layouts
#
# klayout -zz -rd def_file=DEF -rd out_file=GDS -rd tech_file=LYT
#         -rd lef_files="LEF ..." -rd gds_files="GDS ..." -r gds_merge.py

import os
import sys

import pya

tech_file = os.path.abspath(tech_file)
lef_files = [os.path.abspath(path) for path in lef_files.split()]
gds_files = [os.path.abspath(path) for path in gds_files.split()]

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config

# Layers by the kit's map file. Every macro takes its layout from the kit's
# GDS, never from its LEF abstract, and the LEFs are named in full because
# the technology's own list counts from the DEF's folder.
config.map_file = os.path.join(os.path.dirname(tech_file), os.path.basename(config.map_file))
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = gds_files

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# A cell placed in the DEF that no GDS holds would leave a hole in the layout
empty = sorted(
    layout.cell(index).name
    for index in top.each_child_cell()
    if layout.cell(index).bbox().empty()
)
if empty:
    print("gds_merge: no layout for " + " ".join(empty[:10]))
    sys.exit(1)

layout.write(out_file)
print("gds_merge: %s, top cell %s, %d cells" % (out_file, top.name, layout.cells()))
