# Picture of a routed layout for the run records (klayout -zz): the GDS with
# the platform's layer colours, with every level of the hierarchy shown
import klayout.db as db
import klayout.lay as lay

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()
box = view.box()
view.save_image(out, int(size), round(int(size) * box.height() / box.width()))
