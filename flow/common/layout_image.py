# Layout picture of a placed partition

import pya

# Colors, fill and frame, drawn in this order
kinds = {
    "die": (0xffffff, 0x000000),
    "tap": (0xd9d9d9, 0xd9d9d9),
    "cell": (0x9fc5e8, 0x6fa8dc),
    "register": (0x6aa84f, 0x38761d),
    "macro": (0xb7b7b7, 0x434343),
    "new": (0xff9900, 0xb45f06),
    "pin": (0xcc0000, 0xcc0000),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
indexes = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}

# Draw each box of the list (klayout -rd boxes=...) on its kind's layer.
# Pins are widened to stay visible.
with open(boxes) as listing:
    for line in listing:
        kind, x0, y0, x1, y1 = line.split()
        x0, y0, x1, y1 = (float(value) for value in (x0, y0, x1, y1))
        if kind == "pin":
            grow = 0.4
            x0, y0, x1, y1 = x0 - grow, y0 - grow, x1 + grow, y1 + grow
        top.shapes(indexes[kind]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, (kind, (fill, frame)) in enumerate(kinds.items(), 1):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % number
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

# Keep the die's aspect, the longer side size pixels
box = top.dbbox()
scale = int(size) / max(box.width(), box.height())
pixels_x = int(box.width() * scale)
pixels_y = int(box.height() * scale)
view.save_image(out_file, pixels_x, pixels_y)
print("layout_image: wrote %s, %d x %d" % (out_file, pixels_x, pixels_y))
