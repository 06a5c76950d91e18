# GDS of a level: the DEF's wires and vias with the cells' layouts merged in
import re
import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
# Only the LEFs that the technology file lists: by default the reader also
# takes every LEF beside the DEF, and the tile's own abstracts there stopped
# the tile's GDS with a duplicate macro.
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design)

# Every cell but the top and the DEF's vias is replaced by its GDS layout.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in in_files.split():
    layout.read(path)

out = pya.Layout()
out.dbu = layout.dbu
out.create_cell(design).copy_tree(layout.cell(design))

# A cell left empty is an error, except those allowed to have no layout.
allowed = re.compile(allow_empty) if allow_empty else None
errors = 0
for cell in out.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
if errors:
    raise SystemExit(1)

out.write(out_file)
print(f"gds: wrote {out_file}")
