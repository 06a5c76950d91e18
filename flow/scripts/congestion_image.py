# Congestion map of a global route (klayout -zz, boxes from congestion_picture.py)
import klayout.db as db
import klayout.lay as lay

# kind: fill colour, frame colour, frame width
styles = {
    "band0": (0xe4e4e4, 0xffffff, 1), "band1": (0x8cc97e, 0xffffff, 1), "band2": (0xf2d13c, 0xffffff, 1),
    "band3": (0xf08424, 0xffffff, 1), "band4": (0xd01c1c, 0xffffff, 1),
    "die": (None, 0x000000, 3), "tile": (None, 0x203060, 2), "sram": (None, 0x105020, 2), "text": (0x000000, 0x000000, 0),
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles, 1)}
font = db.TextGenerator.default_generator()
for text in open(shapes):
    kind, *fields = text.split()
    if kind == "text":
        x, y, height = (float(value) for value in fields[:3])
        glyphs = font.text(" ".join(fields[3:]), layout.dbu, height / (font.height() * font.dbu()))
        top.shapes(layers["text"]).insert(glyphs.moved(round(x / layout.dbu), round(y / layout.dbu)))
        continue
    x1, y1, x2, y2 = (round(float(value) / layout.dbu) for value in fields)
    top.shapes(layers[kind]).insert(db.Box(x1, y1, x2, y2))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()

# Later layers are drawn over earlier ones.
for kind in styles:
    fill, frame, width = styles[kind]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(styles).index(kind) + 1}/0"
    properties.fill_color = fill if fill is not None else frame
    properties.frame_color = frame
    properties.dither_pattern = 0 if fill is not None else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

margin = top.bbox().enlarged(round(top.bbox().width() * 0.02), round(top.bbox().height() * 0.02))
width = int(size)
height = round(width * margin.height() / margin.width())
view.save_image_with_options(out, width, height, 0, 2, 0, margin.to_dtype(layout.dbu), False)
print(f"congestion image {out}, {width} by {height} pixels")
