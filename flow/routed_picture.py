# Routed layout picture from the GDS
#
# Run with: klayout -zz -r flow/routed_picture.py -rd gds=GDS -rd lyp=LYP -rd png=PNG

import pya

WIDTH = 1500
HEIGHT = 1000

# Show the top cell's own shapes: the routing, the grid and the pins, with cell outlines
view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(lyp)
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Leave out the layers that only cells and the SRAMs draw
for layer in view.each_layer():
    name = layer.source_name if hasattr(layer, "source_name") else ""
    if layer.source_layer in (1, 5, 6, 7, 31):
        layer.visible = False

view.zoom_fit()
view.save_image(png, WIDTH, HEIGHT)
print(f"routed_picture: wrote {png}")
