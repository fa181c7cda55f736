import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]

# optional: a list of used spare cells, one name first on each line
used = set()
if len(sys.argv) > 3:
    with open(sys.argv[3]) as handle:
        used = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
platform = os.environ["FLOW_PLATFORM"]

# cell sizes from the LEF files
sizes = {}
for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
):
    with open(os.path.join(platform, "lef", name)) as lef:
        text = lef.read()
    for macro, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[macro] = (float(width), float(height))

# placed instances, pins and outline from the DEF
with open(definition) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
instances = re.findall(r"- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", components)
pins = text[text.index("\nPINS"):text.index("END PINS")]
pin_places = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pins)

# one layer for each kind of cell
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
kinds = {
    "outline": (0x000000, 0),
    "macro": (0x7f7f7f, 0),
    "flop": (0x2f6fc0, 0),
    "buffer": (0xe08a1e, 0),
    "logic": (0x59a14f, 0),
    "tap": (0xbbbbbb, 0),
    "pin": (0xd62728, 0),
    "spare": (0x9467bd, 0),
    "used": (0x000000, 0),
}
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds)}


def kind_of(master):
    if master.startswith("fakeregfile"):
        return "macro"
    if master.startswith(("SDF", "DFF", "ICG")):
        return "flop"
    if master.startswith(("BUF", "INV", "HB")):
        return "buffer"
    if master.startswith("TAP"):
        return "tap"
    return "logic"


# spares are drawn a little larger, so that single cells show at the picture's scale
for name, master, x, y in instances:
    width, height = sizes[master]
    left, bottom = float(x) / units, float(y) / units
    if name.startswith("spare_"):
        kind = "used" if name in used else "spare"
        top.shapes(layers[kind]).insert(db.DBox(left - 0.3, bottom - 0.3, left + width + 0.3, bottom + height + 0.3))
        continue
    top.shapes(layers[kind_of(master)]).insert(db.DBox(left, bottom, left + width, bottom + height))
for edge in (
    (die[0], die[1], die[2], die[1] + 0.2),
    (die[0], die[3] - 0.2, die[2], die[3]),
    (die[0], die[1], die[0] + 0.2, die[3]),
    (die[2] - 0.2, die[1], die[2], die[3]),
):
    top.shapes(layers["outline"]).insert(db.DBox(*edge))
for x, y in pin_places:
    x, y = float(x) / units, float(y) / units
    top.shapes(layers["pin"]).insert(db.DBox(x - 0.3, y - 0.3, x + 0.3, y + 0.3))

# rendering
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for kind, (color, _) in kinds.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{list(kinds).index(kind)}/0@{index + 1}"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 2000, 1000)
