# Picture of a placed daly_dmc: klayout -zz -r flow/layout_image.py -rd layout=DEF -rd picture=PNG -rd kit=KIT
import re
import pya

# cell sizes from the kit's LEF
sizes = {}
for lef in ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
            "fakeregfile_32x46.lef", "fakeram7_256x32.lef"]:
    text = open(kit + "/lef/" + lef).read()
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
        sizes[name] = (float(width), float(height))

# placements from the DEF
text = open(layout).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]

drawing = pya.Layout()
drawing.dbu = 0.001
top = drawing.create_cell("daly_dmc")
layers = {kind: drawing.layer(pya.LayerInfo(index, 0, kind)) for index, kind in enumerate(["DIE", "CELLS", "TAPS", "MACROS"])}
top.shapes(layers["DIE"]).insert(pya.DBox(*die))
pattern = r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)"
for name, master, x, y, orient in re.findall(pattern, components, re.M | re.S):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = float(x) / units, float(y) / units
    kind = "MACROS" if master.startswith("fake") else "TAPS" if master.startswith("TAPCELL") else "CELLS"
    top.shapes(layers[kind]).insert(pya.DBox(left, bottom, left + width, bottom + height))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(drawing)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
colours = {"DIE": (0x000000, 1), "CELLS": (0x6a8fd8, 0), "TAPS": (0xb0b0b0, 0), "MACROS": (0xd07010, 0)}
for number, kind in enumerate(["DIE", "CELLS", "TAPS", "MACROS"]):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (number, index + 1)
    node.frame_color, node.dither_pattern = colours[kind]
    node.fill_color = colours[kind][0]
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 440)
