# Picture of a routed layout for the run records (klayout -zz): the GDS with
# the platform's layer colours, metal layers M2 and up only, every level of
# the hierarchy shown
import re

import klayout.lay as lay

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
shown = re.compile(r"\bM[2-9] drawing$")
it = view.begin_layers()
while not it.at_end():
    node = it.current()
    node.visible = bool(shown.search(node.name or ""))
    node.dither_pattern = 1
    it.next()
view.max_hier()
view.zoom_fit()
box = view.box()
view.save_image(out, int(size), round(int(size) * box.height() / box.width()))
