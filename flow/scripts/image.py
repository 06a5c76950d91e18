# Picture of a placed layout for the run records (klayout -zz, boxes from picture_shapes.py)
import klayout.db as db
import klayout.lay as lay

styles = {
    "die": (0x000000, False), "core": (0x808080, False), "blockage": (0xe0c060, True),
    "tile": (0x4060a0, True), "sram": (0x208040, True), "tap": (0xc0c0c0, True),
    "logic": (0xd06030, True), "buffer": (0xe0a020, True), "flop": (0x8030a0, True), "pin": (0xff0000, True),
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles, 1)}
width = height = 1
for text in open(shapes):
    kind, *corners = text.split()
    x1, y1, x2, y2 = (round(float(value) * 1000) for value in corners)
    top.shapes(layers[kind]).insert(db.Box(x1, y1, x2, y2))
    if kind == "die":
        width, height = x2 - x1, y2 - y1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for kind, (color, filled) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(styles).index(kind) + 1}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if filled else 1
    properties.width = 2 if kind in ("die", "tile", "sram") else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, int(size), round(int(size) * height / width))
