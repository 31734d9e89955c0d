# DEF to GDS merge

import os
import sys

import pya

# Inputs given with -rd
design_def = os.path.abspath(def_file)
output_gds = os.path.abspath(out_file)
technology_file = os.path.abspath(lyt_file)
cell_gds_files = [os.path.abspath(path) for path in cell_gds.split()]
top_name = top

# GDS layers of V7, M8, V8, M9 and V9, which the seven-layer stack removes
removed_layers = {75, 80, 85, 90, 95}

# Read the technology
# LEF paths in the .lyt count from the DEF's folder, so they are made
# absolute here from the .lyt's own base path.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
base = technology.base_path()
lefdef.lef_files = [path if os.path.isabs(path) else os.path.join(base, path) for path in lefdef.lef_files]
for path in lefdef.lef_files:
    if not os.path.exists(path):
        sys.exit(f"def2gds: LEF {path} is missing")
print(f"def2gds: {len(lefdef.lef_files)} LEF files")

# Read the routed design
layout = pya.Layout()
layout.read(design_def, options)
top_cell = layout.cell(top_name)
if top_cell is None:
    sys.exit(f"def2gds: no cell {top_name} in {design_def}")
print(f"def2gds: read {design_def}")

# Clear the LEF views of the kit's cells
# The kit's layouts then fill the cells of the same names. The SRAMs, for
# which the kit ships no layout, stay empty black boxes.
used = set()
for index in top_cell.called_cells():
    used.add(layout.cell(index).name)
kit_cells = set()
for path in cell_gds_files:
    kit_layout = pya.Layout()
    kit_layout.read(path)
    for cell in kit_layout.each_cell():
        kit_cells.add(cell.name)
cleared = 0
for name in sorted(used):
    if name in kit_cells:
        layout.cell(name).clear()
        cleared += 1
print(f"def2gds: {cleared} cells take the kit's layouts")

for path in cell_gds_files:
    layout.read(path)
    print(f"def2gds: merged {path}")

# Keep the design's top cell alone
for cell in list(layout.top_cells()):
    if cell.name != top_name:
        layout.delete_cell_rec(cell.cell_index())

# List the black boxes
black_boxes = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0:
        black_boxes.append(cell.name)
for name in sorted(black_boxes):
    print(f"def2gds: black box {name}")

# Check that nothing lies above M7
above = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.layer not in removed_layers:
        continue
    shapes = 0
    iterator = top_cell.begin_shapes_rec(layer_index)
    while not iterator.at_end():
        shapes += 1
        iterator.next()
    if shapes > 0:
        print(f"def2gds: {shapes} shapes on layer {info.layer}/{info.datatype}")
        above += shapes
if above > 0:
    sys.exit(f"def2gds: {above} shapes above M7")
print("def2gds: no shape on V7, M8, V8, M9 or V9")

layout.write(output_gds)
print(f"def2gds: wrote {output_gds}")
