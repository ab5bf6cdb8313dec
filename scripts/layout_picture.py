#!/usr/bin/env python3
# usage: $PYTHON_EXE scripts/layout_picture.py DESIGN.def OUT.png [width_px] [routes]
# With "routes", the signal and clock wires on M2 to M7 are drawn over the
# cells, and the macros over them; the supply grid is left out.
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
routes = len(sys.argv) > 4 and sys.argv[4] == "routes"
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeregfile_64x64.lef",
    "fakeregfile_128x64.lef",
)] + [os.path.join(root, "macros", "thermal_droop_sensor.lef")]
config.read_lef_with_def = False
# supply wires on layers of their own, so that only signal wires are drawn
config.special_routing_suffix = ".SPECIAL"
config.produce_placement_blockages = True
config.placement_blockage_layer = "KEEPOUT"
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# macro sizes from the LEFs, since the DEF reader leaves the cells empty
sizes = {}
for lef in config.lef_files:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro:
            sizes[macro] = db.DBox(0, 0, float(words[1]), float(words[3]))

# one layer for each kind of object, drawn as boxes
picture = db.Layout()
picture.dbu = source.dbu
cell = picture.create_cell("txb")
kinds = ["die", "cells", "crossbar", "macros", "sensor", "keepout"]
wire_layers = ["M2", "M3", "M4", "M5", "M6", "M7"] if routes else []
kinds += wire_layers
layers = {kind: picture.layer(number + 1, 0, kind) for number, kind in enumerate(kinds)}
cell.shapes(layers["die"]).insert(top.bbox())
for inst in top.each_inst():
    name = inst.cell.name
    if name not in sizes:
        continue
    box = sizes[name].to_itype(source.dbu).transformed(inst.trans)
    if name.startswith(("fakeram", "fakeregfile")):
        cell.shapes(layers["macros"]).insert(box)
    elif name == "thermal_droop_sensor":
        cell.shapes(layers["sensor"]).insert(box)
    elif "_ASAP7_75t_" in name and not name.startswith("TAPCELL"):
        cell.shapes(layers["cells"]).insert(box)
for index in source.layer_indexes():
    if source.get_info(index).name == "KEEPOUT":
        for shape in top.shapes(index).each():
            cell.shapes(layers["keepout"]).insert(shape.bbox())

for index in source.layer_indexes():
    info = source.get_info(index)
    if info.name in wire_layers:
        target = layers[info.name]
        for shape in top.shapes(index).each():
            cell.shapes(target).insert(shape)

wire_colours = {"M2": 0xb2bec3, "M3": 0x27ae60, "M4": 0x2980b9, "M5": 0x8e44ad,
                "M6": 0xd35400, "M7": 0xf1c40f}
styles = {
    "die": (0x000000, False),
    "cells": (0x5d8aa8, True),
    "macros": (0x7f8c8d, True),
    "keepout": (0xe74c3c, False),
    "sensor": (0xc0392b, True),
}
if routes:
    styles = {"die": styles["die"], "cells": (0xdfe6ea, True),
              **{name: (wire_colours[name], True) for name in wire_layers},
              "macros": styles["macros"], "keepout": styles["keepout"], "sensor": styles["sensor"]}
path = png_file + ".gds"
picture.write(path)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(path, True)
view.max_hier()
view.clear_layers()
for kind, (color, filled) in styles.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{kinds.index(kind) + 1}/0"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0 if filled else 1
    props.width = 1 if filled else 2
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
box = top.dbbox()
view.save_image(png_file, width, int(width * box.height() / box.width()))
os.remove(path)
