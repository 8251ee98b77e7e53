# klayout -zz -r merge_gds.py -rd tech=LYT -rd design_def=DEF -rd lefs=LEFS -rd blocks=GDS -rd cells=GDS -rd top=NAME -rd out=GDS
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
# cell views are left empty here and filled from the GDS files below
lefdef.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(design_def, options)
design = layout.cell(top)
if design is None:
    raise RuntimeError(f"no cell {top} in {design_def}")

for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# The hardened blocks' GDS come first and the kit's after them. Each file
# replaces a cell of the same name, so that every standard cell is the kit's
# own and is not laid twice over the copy that a block's GDS carries.
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for file in blocks.split() + cells.split():
    layout.read(file, replace)

empty = sorted(
    cell.name for cell in layout.each_cell()
    if cell.is_empty() and cell.cell_index() != design.cell_index() and cell.parent_cells() > 0
)
allowed = [name for name in empty if name.startswith("fakeram")]
missing = [name for name in empty if name not in allowed]
if missing:
    raise RuntimeError(f"cells without a layout: {' '.join(missing[:10])}")

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(design)
result.write(out)
print(f"gds: {out}, {result.cells()} cells, empty abstracts: {' '.join(allowed) or 'none'}")
