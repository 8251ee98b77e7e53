# klayout -zz -r merge_gds.py -rd tech=LYT -rd design_def=DEF -rd lefs=LEFS -rd cells=GDS -rd top=NAME -rd out=GDS
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
# cell views are left empty here and filled from the cell GDS below
lefdef.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(design_def, options)
design = layout.cell(top)
if design is None:
    raise RuntimeError(f"no cell {top} in {design_def}")

# Cells other than the design and its vias come from the kit's GDS; one
# that no file holds stays an empty abstract (the SRAM, which has no layout).
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for file in cells.split():
    layout.read(file)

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
