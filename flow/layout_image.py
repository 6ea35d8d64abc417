import glob
import os
import re

import pya

# CELL SIZES
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
sizes = {}
for path in glob.glob(os.path.join(platform, "lef/*.lef")):
    for name, dx, dy in re.findall(r"MACRO (\S+).*?SIZE (\S+) BY (\S+) ;", open(path).read(), re.S):
        sizes[name] = (float(dx), float(dy))

# PLACEMENT FROM THE DEF
# Cells are drawn as plain boxes because the DEF reader's own view of a
# placed block at this size is too dense to read.
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(("die", "cell", "bank", "pin"), 1)}
top.shapes(layers["die"]).insert(pya.Box(*die))

components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
for master, x, y, orient in re.findall(r"- \S+ (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", components):
    dx, dy = (int(v * units) for v in sizes.get(master, (0, 0)))
    if orient in ("W", "E", "FW", "FE"):
        dx, dy = dy, dx
    kind = "bank" if master.startswith("fakeregfile") else "cell"
    top.shapes(layers[kind]).insert(pya.Box(int(x), int(y), int(x) + dx, int(y) + dy))

pins = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
for x, y in re.findall(r"(?:PLACED|FIXED) \( (\S+) (\S+) \)", pins):
    top.shapes(layers["pin"]).insert(pya.Box(int(x) - 300, int(y) - 300, int(x) + 300, int(y) + 300))

# IMAGE
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
for kind, colour, pattern in (("die", 0xff000000, 1), ("cell", 0xffa8a8a8, 0),
                              ("bank", 0xff2050c0, 0), ("pin", 0xffd02020, 0)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(kind) + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(width), int(height))
