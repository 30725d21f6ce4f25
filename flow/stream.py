import re
import sys

import pya

# the DEF with absolute LEF paths, since a technology file would look for them beside the DEF and drop the
# vias with only a warning
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lefs.split()
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# cells come from the kit's GDS, vias stay as the DEF reader made them
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

# the memories' views hold empty placeholder cells of their bit array
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed")
        errors += 1

# the chip's own pin shapes are drawn metal too, so that extraction joins them to the wires below. The
# kit's cells already carry both.
pins = 0
chip = stream.cell(top)
for info in list(stream.layer_infos()):
    if info.datatype == 2 and info.layer in (8, 10, 30, 50, 67, 126, 134):
        shapes = chip.shapes(stream.layer(info))
        pins += shapes.size()
        chip.shapes(stream.layer(info.layer, 0)).insert(shapes)
print(f"pin shapes copied to drawn metal: {pins}")

stream.write(out)
if errors:
    sys.exit(1)
