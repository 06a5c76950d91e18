# Picture of a routed layout for the run records (klayout -zz, the level's GDS)
import klayout.db as db
import klayout.lay as lay

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()

# Cell outlines from the library's boundary layer, without fillers, decaps
# and taps, so that the free rows stay dark.
cells = layout.layer(1000, 0)
outlines = top.begin_shapes_rec(layout.layer(100, 0))
for pattern in ("FILLER*", "DECAP*", "TAPCELL*"):
    outlines.unselect_cells(pattern)
top.shapes(cells).insert(db.Region(outlines))

# Drawn in this order, each over the ones before. M3 and M4 lie under the
# cells, so that the cells stay visible and the wiring shows between them.
# M2 and M8 and M9 are left out: at the top's scale the M2 rails of every
# row cover the rows, and the M8 and M9 meshes cover 40% of the die each.
styles = [
    ("M3", "30/0", 0x5a4470),
    ("M4", "40/0", 0x6a5430),
    ("cells", "1000/0", 0x40546e),
    ("M5", "50/0", 0xf0d040),
    ("M6", "60/0", 0x40d8d8),
    ("M7", "70/0", 0xf06080),
    ("die outlines", "235/0", None),
]

view = lay.LayoutView()
view.set_config("background-color", "#0d1117")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# The SRAMs have no layout in the kit. Their empty cells would be drawn as
# small labelled boxes, so they are hidden and the SRAMs show by their M5 grid.
view.set_config("ghost-cells-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, source, fill in styles:
    properties = lay.LayerPropertiesNode()
    properties.name = name
    properties.source = source
    properties.fill_color = fill if fill is not None else 0xe0e0e0
    properties.frame_color = fill if fill is not None else 0xe0e0e0
    properties.dither_pattern = 0 if fill is not None else 1
    properties.width = 0 if fill is not None else 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# The image takes the layout's own aspect, not the view's.
box = top.dbbox()
box = box.enlarged(box.width() * 0.01, box.height() * 0.01)
width = int(size)
height = round(width * box.height() / box.width())
view.save_image_with_options(out, width, height, 0, 2, 0, box, False)
print(f"gds image {out}, {width} by {height} pixels, layers from the top: "
      + ", ".join(name for name, *_ in reversed(styles)))
