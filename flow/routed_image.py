# Picture of the routed daly_dmc from its GDS: klayout -zz -r flow/routed_image.py -rd stream=GDS -rd picture=PNG
# With -rd cells=LIST (name and box in um per line) those cells are marked in red.
import pya

# Routing layers of the kit's layer map, from M2 up to M7. M1 and the supply
# layers above M7 are left out, so that the signal routing stays readable.
layers = [("M2", 20, 0xff4a7bd0), ("M3", 30, 0xff3aa655), ("M4", 40, 0xffd0a020),
          ("M5", 50, 0xffc04040), ("M6", 60, 0xff8050c0), ("M7", 70, 0xff20a0a0)]
faint = [("M2", 20, 0xffb8c8e8), ("M3", 30, 0xffb8dcc0), ("M4", 40, 0xffe8d8a8),
         ("M5", 50, 0xffe0b0b0), ("M6", 60, 0xffd0c0e0), ("M7", 70, 0xffb0dcdc)]

layout = pya.Layout()
layout.read(stream)

# marked cells on a layer of their own, over faint routing
marked = "cells" in globals()
if marked:
    top = layout.top_cell()
    mark = layout.layer(1000, 0)
    with open(cells) as handle:
        for line in handle:
            name, x0, y0, x1, y1 = line.split()
            box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
            top.shapes(mark).insert(box.enlarged(0.3, 0.3))
    layers = faint + [("marked", 1000, 0xffd01010)]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for name, number, colour in layers:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (number, index + 1)
    node.name = name
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0
    node.width = 1 if number == 1000 else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 440)
