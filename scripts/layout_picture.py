# Layout picture
#
# Usage: $PYTHON_EXE scripts/layout_picture.py DEF PNG [WIDTH] [--new-since OLD_DEF]
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

arguments = sys.argv[1:]
old_def = None
if "--new-since" in arguments:
    position = arguments.index("--new-since")
    old_def = arguments[position + 1]
    del arguments[position:position + 2]
def_path, png_path = arguments[0], arguments[1]
width = int(arguments[2]) if len(arguments) > 2 else 640
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

# Units, by the first level of the hierarchy, and their colours
units = [
    ("u_mac_array", "MAC array", "#d62728"),
    ("u_gate_unit", "gate unit", "#1f77b4"),
    ("u_row_feed", "row feed", "#2ca02c"),
    ("u_column_feed", "column feed", "#9467bd"),
    ("u_weight_", "weight chain and buffer", "#ff7f0e"),
    ("u_frame_", "frame loader and store", "#8c564b"),
    ("u_state_", "state store and state-out", "#e377c2"),
    ("u_sequencer", "sequencer", "#17becf"),
    ("u_register_file", "registers and AXI", "#bcbd22"),
    ("u_axi", "registers and AXI", "#bcbd22"),
]
other_colour = "#7f7f7f"
macro_colour = "#303030"

# Read the cell sizes from the abstracts
sizes = {}
for name in os.listdir(platform):
    if not name.endswith(".lef"):
        continue
    text = open(os.path.join(platform, name)).read()
    for macro, x, y in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[macro] = (float(x), float(y))

# Read the outline and the placed components
text = open(def_path).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA (.*?);", text).group(1).replace("(", " ").replace(")", " ").split()]
components = re.findall(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                        text, re.M)
print(f"picture: {len(components)} placed components in {def_path}")

# Mark the cells that an older database lacks, drawn at least 2 um wide so that they show
new_colour = "#000000"
old_names = None
if old_def is not None:
    old_names = set(re.findall(r"^\s*-\s+(\S+)\s+\S+", open(old_def).read(), re.M))
    if not old_names:
        sys.exit(f"picture: no components in {old_def}")

# Draw one layer per colour
layout = db.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("picture")
layers = {}


def layer_for(colour):
    if colour not in layers:
        layers[colour] = layout.layer(len(layers) + 1, 0)
    return layers[colour]


outline = layout.layer(100, 0)
marked = []
points = [db.Point(die[index], die[index + 1]) for index in range(0, len(die), 2)]
if len(points) == 2:
    points = [points[0], db.Point(points[1].x, points[0].y), points[1], db.Point(points[0].x, points[1].y)]
top.shapes(outline).insert(db.Polygon(points))
for name, master, x, y, orient in components:
    if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    box = db.Box(int(x), int(y), int(x) + int(cell_width * scale), int(y) + int(cell_height * scale))
    if master.startswith("fakeram"):
        colour = macro_colour
    else:
        colour = next((entry[2] for entry in units if name.startswith(entry[0])), other_colour)
    top.shapes(layer_for(colour)).insert(box)
    if old_names is not None and name not in old_names:
        marked.append(box.enlarged(max(0, int(scale) - box.width() // 2), max(0, int(scale) - box.height() // 2)))

# Draw the marked cells last, over the others
if old_names is not None:
    for box in marked:
        top.shapes(layer_for(new_colour)).insert(box)
    print(f"picture: {len(marked)} cells marked as new since {old_def}")

# Render and save
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for colour, index in list(layers.items()) + [("#000000", outline)]:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if index != outline else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png_path, width, height)
print(f"picture: wrote {png_path} ({width} x {height})")
