# ===========================================================================
# layout_picture.py : small layout picture for the README
# ===========================================================================

# Run as klayout -zz -r layout_picture.py -rd gds=... -rd png=... -rd lyp=...

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# Metal2 to Metal5 only, so that the picture stays readable
shown = {(10, 0), (30, 0), (50, 0), (67, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png, 900, 620)
print(f"wrote {png}")
