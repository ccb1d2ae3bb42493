# Picture of a window of a GDS: M2 to M5 and the bank edges, with a DRC report's markers
#
# klayout -zz -rd gds=FILE -rd markers=REPORT.lyrdb -rd window=x0,y0,x1,y1 (um)
#   -rd out_file=PNG -rd size=PIXELS -r flow/common/gds_window_image.py

import re
from xml.etree import ElementTree

import pya

# GDS layer, fill and frame, drawn in this order
layers = {"M2": (20, 0x9fc5e8, 0x6fa8dc), "M3": (30, 0x93c47d, 0x6aa84f),
          "M4": (40, 0xf6b26b, 0xe69138), "M5": (50, 0xb4a7d6, 0x8e7cc3)}
x0, y0, x1, y1 = (float(value) for value in window.split(","))
area = pya.DBox(x0, y0, x1, y1)

source = pya.Layout()
source.read(gds)
top = source.top_cell()
layout = pya.Layout()
layout.dbu = source.dbu
cell = layout.create_cell("window")
for name, (number, fill, frame) in layers.items():
    shapes = pya.Region(top.begin_shapes_rec_touching(source.layer(number, 0), area.to_itype(source.dbu)))
    cell.shapes(layout.layer(number, 0)).insert(shapes & pya.Region(area.to_itype(source.dbu)))

# The report's markers, as boxes widened to stay visible
marker_layer = layout.layer(1000, 0)
for item in ElementTree.parse(markers).getroot().iterfind("items/item"):
    text = " ".join(value.text or "" for value in item.iterfind("values/value"))
    points = [tuple(map(float, point)) for point in re.findall(r"(?<=[(;/])(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", text)]
    xs, ys = zip(*points)
    box = pya.DBox(min(xs) - 0.05, min(ys) - 0.05, max(xs) + 0.05, max(ys) + 0.05)
    if box.overlaps(area):
        cell.shapes(marker_layer).insert(box)
cell.shapes(layout.layer(1001, 0)).insert(area)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, fill, frame, dither in [(*value, 0) for value in layers.values()] + [(1000, 0xff0000, 0xcc0000, 0), (1001, 0xffffff, 0x000000, 1)]:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % number
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(area)
scale = int(size) / max(area.width(), area.height())
view.save_image(out_file, int(area.width() * scale), int(area.height() * scale))
print("gds_window_image: wrote %s" % out_file)
