# ============================================================================
# stream.py
# GDS of the final DEF with kit cells and hardened blocks
# ============================================================================
import os
import sys

import pya

design = os.environ["DESIGN"]
out_dir = os.environ["OUT_DIR"]
def_file = os.path.join(out_dir, "6_final.def")
gds_file = os.path.join(out_dir, "6_final.gds")
macro_gds = os.environ.get("MACRO_GDS", "").split()

# ----------------------------------------------------------------------------
# Reader settings
# ----------------------------------------------------------------------------
# The LEF paths of the platform's technology count from the DEF's folder,
# and a LEF that is not found costs the vias with only a warning, so every
# LEF, a block's abstract too, is named by its full path.
technology = pya.Technology()
technology.load(os.environ["STREAM_LAYERS"])
options = technology.load_layout_options
lef_files = os.environ["LEF_FILES"].split() + os.environ.get("MACRO_LEFS", "").split()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]

# ----------------------------------------------------------------------------
# DEF and kit cells
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# Cells keep their names and places, and the kit's GDS fills them in.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in os.environ["CELL_GDS"].split():
    layout.read(path)

# ----------------------------------------------------------------------------
# Hardened blocks
# ----------------------------------------------------------------------------
# Each block's own GDS fills its cell. Its kit cells are placed as the kit
# cells read above. Its vias come along under new names, because the
# DEF may give the same via name to another shape.
if macro_gds:
    kit = pya.Layout()
    for path in os.environ["CELL_GDS"].split():
        kit.read(path)
    kit_names = {cell.name for cell in kit.each_cell()}

for path in macro_gds:
    block = pya.Layout()
    block.read(path)
    block_name = block.top_cell().name
    if not layout.has_cell(block_name):
        sys.exit(f"[ERROR] {design} places no cell {block_name} from {path}")
    if abs(block.dbu - layout.dbu) > 1e-12:
        sys.exit(f"[ERROR] {path} has a dbu of {block.dbu} um, {design} {layout.dbu} um")
    source = block.top_cell()
    target = layout.cell(block_name)

    placed = {}
    for index in source.each_child_cell():
        child = block.cell(index)
        if child.name in kit_names:
            placed[index] = layout.cell(child.name).cell_index()
        else:
            copy = layout.create_cell(f"{block_name}_{child.name}")
            copy.copy_tree(child)
            placed[index] = copy.cell_index()

    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = placed[array.cell_index]
        target.insert(array)
    target.copy_shapes(source)

# ----------------------------------------------------------------------------
# Top cell alone
# ----------------------------------------------------------------------------
stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(design)
top.copy_tree(layout.cell(design))

errors = []
for cell in stream.each_cell():
    if cell.is_empty():
        errors.append(f"cell {cell.name} has no layout")
    elif cell.name != design and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is placed nowhere")
for error in errors:
    print(f"[ERROR] {error}")
if errors:
    sys.exit(1)

stream.write(gds_file)
print(f"[INFO] {gds_file}: {sum(1 for _ in stream.each_cell())} cells, dbu {stream.dbu} um")
