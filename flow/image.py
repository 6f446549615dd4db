import os
import pya

# colours by kind of box, drawn in this order
STYLES = [
    ("core", 0xf4f4f4, 0xa0a0a0),
    ("tap", 0xc8c8c8, 0xc8c8c8),
    ("cell", 0x7fa7d8, 0x7fa7d8),
    ("flop", 0x2e5e9e, 0x2e5e9e),
    ("macro", 0x8a8a8a, 0x404040),
    ("pin", 0xd03030, 0xd03030),
    ("die", 0xffffff, 0x000000),
    ("title", 0x000000, 0x000000),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {kind: layout.layer(index, 0) for index, (kind, _, _) in enumerate(STYLES)}
with open(boxes) as handle:
    for line in handle:
        kind, *coordinates = line.split()
        box = pya.Box(*map(int, coordinates))
        top.shapes(layers[kind]).insert(box)
        if kind == "die":
            die = box
top.shapes(layers["title"]).insert(pya.Text(title, pya.Trans(die.left, die.bottom - 7000)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("placement").cell_index(), index)
for order, (kind, fill, frame) in enumerate(STYLES):
    node = pya.LayerPropertiesNode()
    node.source = f"{order}/0@{index + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 1 if kind == "die" else 0
    node.transparent = kind in ("core", "die")
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(pya.DBox(die.left, die.bottom - 9000, die.right, die.top).enlarged(2000, 2000) * layout.dbu)
view.save_image(png, 800, 660)
