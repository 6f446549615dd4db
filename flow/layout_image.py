import pya

# routed layout from the gds, in the platform's layer colours, routing layers only
SHOWN = {19, 20, 30, 40, 50, 60, 70}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
view.load_layer_props(f"{platform}/KLayout/asap7.lyp")
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = node.source_layer in SHOWN and node.source_datatype == 0
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(png, 800, 660)
print(f"layout image: {png}")
