# ==============================================================================
# gds.py  Layout stream from the final DEF and the kit's cells
# ==============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# ------------------------------------------------------------------------------
# Routed design
# ------------------------------------------------------------------------------

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = arguments.lef
lefdef.map_file = arguments.map
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_net_names = True
lefdef.produce_inst_names = True

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"no cell {arguments.top} in {arguments.def_file}")

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------

# The DEF reader draws each cell from its LEF abstract. Every such cell is
# emptied and filled from the kit's GDS, so that pins and obstructions of the
# abstracts do not reach the stream.
library = db.Layout()
for path in arguments.gds:
    library.read(path)

missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is None:
        if cell.name.startswith(("sg13g2_", "RM_IHPSG13")):
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

if missing:
    sys.exit(f"no layout for {len(missing)} cells, such as {missing[:5]}")

# Without time stamps the stream is the same byte for byte whenever the
# same DEF is merged, so that a rebuilt GDS can be compared by checksum.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(arguments.out, save)
print(f"GDS: {arguments.out}, {layout.cells()} cells")
