# Picture of a window of a routed GDS with the detailed router's markers:
# klayout -zz -r flow/marker_image.py -rd stream=GDS -rd markers=DRC_REPORT -rd window="X0 Y0 X1 Y1" -rd picture=PNG
# With -rd cells=LIST (name and box in um per line) those cells are outlined.
# M1 and M2 are drawn with the start's and the patch's cells, the markers in
# black over them.
import re
import pya

x0, y0, x1, y1 = [float(item) for item in window.split()]
area = pya.DBox(x0, y0, x1, y1)
layout = pya.Layout()
layout.read(stream)
top = layout.top_cell()
mark = layout.layer(1001, 0)
count = 0
with open(markers) as handle:
    for line in handle:
        match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", line)
        if not match:
            continue
        box = pya.DBox(*[float(match.group(index)) for index in range(1, 5)])
        if box.overlaps(area) or area.contains(box.center()):
            top.shapes(mark).insert(box.enlarged(0.02, 0.02))
            count += 1
layers = [("M1", 19, 0xffc8c8c8, 0), ("M2", 20, 0xff4a7bd0, 0), ("M3", 30, 0xff3aa655, 0),
          ("markers", 1001, 0xff000000, 2)]
if "cells" in globals():
    outline = layout.layer(1000, 0)
    with open(cells) as handle:
        for line in handle:
            name, a, b, c, d = line.split()
            box = pya.DBox(float(a), float(b), float(c), float(d))
            if box.overlaps(area):
                top.shapes(outline).insert(box)
    layers.insert(3, ("patch cells", 1000, 0xffd01010, 1))
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for name, number, colour, width in layers:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (number, index + 1)
    node.name = name
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 1 if number == 1000 else 0
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(area)
view.save_image(picture, 1200, 1200)
print("marker_image: %d markers in the window" % count)
