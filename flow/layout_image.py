import pya

# routed layout from the gds, one solid colour a routing layer, lower layers drawn first
LAYERS = [
    (20, 0x6c8ebf),
    (30, 0x82b366),
    (40, 0xd79b00),
    (50, 0xb85450),
    (60, 0x9673a6),
    (70, 0x56517e),
]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(gds, False)
view.clear_layers()
for number, colour in LAYERS:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, 800, 660)
print(f"layout image: {png}")
