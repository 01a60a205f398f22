import os
import re
import sys
from collections import Counter, defaultdict

import pya

palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22, 0x7f7f7f]


def drive(master):
    size = re.search(r"x(\d+)(?:p(\d+))?", master)
    return (0 if master.startswith("BUF") else 1, float(f"{size.group(1)}.{size.group(2) or 0}") if size else 0, master)


def stop(reason):
    print(f"FAIL {reason}")
    print("CLOCK_TREE_PICTURE FAIL")
    sys.exit(1)


def shade(level, deepest):
    start, end = (0x1e, 0x27, 0x2e), (0xa4, 0xb0, 0xbe)
    share = level / max(1, deepest)
    red, green, blue = (round(a + (b - a) * share) for a, b in zip(start, end))
    return (red << 16) | (green << 8) | blue


def hull(points):
    points = sorted(set(points))
    if len(points) < 3:
        return points

    def turn(origin, first, second):
        return (first[0] - origin[0]) * (second[1] - origin[1]) - (first[1] - origin[1]) * (second[0] - origin[0])

    lower, upper = [], []
    for point in points:
        while len(lower) >= 2 and turn(lower[-2], lower[-1], point) <= 0:
            lower.pop()
        lower.append(point)
    for point in reversed(points):
        while len(upper) >= 2 and turn(upper[-2], upper[-1], point) <= 0:
            upper.pop()
        upper.append(point)
    return lower[:-1] + upper[:-1]


# shapes from the database
die = None
keepouts, macros, cells, wires, ports = [], [], [], [], []
leaves = {}
sinks = defaultdict(list)
with open(os.environ["CLOCK_TREE_SHAPES"]) as shapes:
    for line in shapes:
        kind, *fields = line.split()
        if kind == "die":
            die = list(map(float, fields))
        elif kind == "keepout":
            keepouts.append(list(map(float, fields)))
        elif kind == "macro":
            macros.append((fields[0], list(map(float, fields[1:]))))
        elif kind == "cell":
            cells.append((fields[0], fields[1], int(fields[2]), float(fields[3]), float(fields[4])))
        elif kind == "wire":
            wires.append((int(fields[0]), *map(float, fields[1:])))
        elif kind == "port":
            ports.append((fields[0], float(fields[1]), float(fields[2])))
        elif kind == "leaf":
            leaves[fields[0]] = (int(fields[1]), float(fields[2]), float(fields[3]))
        elif kind in ("register", "sram"):
            sinks[fields[2]].append((kind, float(fields[0]), float(fields[1])))
        else:
            stop(f"unknown line '{line.strip()}' in {shapes.name}")
if die is None or not cells or not leaves:
    stop(f"no die, tree cell or leaf in {os.environ['CLOCK_TREE_SHAPES']}")

stage_counts = Counter(master for kind, master, *_ in cells if kind in ("buffer", "inverter"))
stage_masters = sorted(stage_counts, key=drive)
if len(stage_masters) > len(palette):
    stop(f"{len(stage_masters)} tree masters, colours for {len(palette)} only")
kind_counts = Counter(kind for kind, *_ in cells)
register_counts = [sum(1 for kind, *_ in sinks[leaf] if kind == "register") for leaf in leaves]
register_counts = [count for count in register_counts if count]
if not register_counts:
    stop("no register under the tree")
deepest = max(level for level, *_ in wires)

# layers, drawn in this order so that later ones lie on top
styles = [("keepout", 0xe84118, 5), ("macro", 0xb8b8b8, 0), ("synth", 0x718093, 0), ("hull", 0xd6e4f5, 0),
          ("leaf", 0x7a9cc6, 0), ("sram", 0x8c7ae6, 0)]
styles += [(f"wire{level}", shade(level, deepest), 0) for level in reversed(range(deepest + 1))]
styles += [("dummy", 0xb8860b, 0)]
styles += [(master, palette[index], 0) for index, master in enumerate(stage_masters)]
styles += [("gate", 0x000000, 0), ("mux", 0xe84118, 0), ("port", 0xe84118, 0), ("die", 0x2f3640, 0),
           ("text", 0x2b2b2b, 0)]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
layers = {name: layout.layer(index, 0) for index, (name, colour, dither) in enumerate(styles)}


def marker(layer, x, y, size, diamond=False):
    half = size / 2
    if diamond:
        points = [pya.DPoint(x - half, y), pya.DPoint(x, y + half), pya.DPoint(x + half, y), pya.DPoint(x, y - half)]
        top.shapes(layers[layer]).insert(pya.DPolygon(points))
    else:
        top.shapes(layers[layer]).insert(pya.DBox(x - half, y - half, x + half, y + half))


def line(layer, x0, y0, x1, y1, width):
    top.shapes(layers[layer]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], width))


def text(string, x, y, height):
    region = pya.TextGenerator.default_generator().text(string, layout.dbu, height / 0.8)
    region.move(round(x / layout.dbu), round(y / layout.dbu))
    top.shapes(layers["text"]).insert(region)


# floorplan
x0, y0, x1, y1 = die
top.shapes(layers["die"]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1),
                                            pya.DPoint(x0, y1), pya.DPoint(x0, y0)], 0.4))
for box in keepouts:
    top.shapes(layers["keepout"]).insert(pya.DBox(*box))
for master, box in macros:
    top.shapes(layers["synth" if master == "freq_synth" else "macro"]).insert(pya.DBox(*box))
    if master == "freq_synth":
        text("u_synth", box[0] + 2, (box[1] + box[3]) / 2, 3)

# leaf clusters: hull of the leaf driver and its register pins, and a line to every pin
for leaf, (level, x, y) in leaves.items():
    points = [(x, y)] + [(px, py) for kind, px, py in sinks[leaf] if kind == "register"]
    outline = hull(points)
    if len(outline) >= 3:
        top.shapes(layers["hull"]).insert(pya.DPolygon([pya.DPoint(*point) for point in outline]))
    for kind, px, py in sinks[leaf]:
        line("leaf" if kind == "register" else "sram", x, y, px, py, 0.12 if kind == "register" else 0.3)

# trunk nets from driver to load, darker and wider near the root
for level, wx0, wy0, wx1, wy1 in wires:
    line(f"wire{level}", wx0, wy0, wx1, wy1, 1.2 - 0.9 * level / max(1, deepest))

# tree cells
for kind, master, level, x, y in cells:
    if kind == "dummy":
        marker("dummy", x, y, 0.8)
    elif kind == "gate":
        marker("gate", x, y, 4.0, diamond=True)
    elif kind == "mux":
        marker("mux", x, y, 4.0, diamond=True)
    else:
        marker(master, x, y, 1.4)
for name, x, y in ports:
    marker("port", x, y, 2.5)
    text(name, x + 2, y - 4, 2.5)

# legend beside the die
legend = [(master, f"{master}  {stage_counts[master]}") for master in stage_masters]
legend += [("gate", f"clock gates  {kind_counts['gate']}"), ("mux", "clock mux, root"),
           ("dummy", f"dummy loads  {kind_counts['dummy']}"), ("wire0", "root net, driver to loads"),
           (f"wire{deepest}", f"deeper nets, lighter down to level {deepest}"),
           ("hull", f"leaf clusters  {len(register_counts)}"),
           ("leaf", f"registers per leaf  {min(register_counts)} to {max(register_counts)}, "
                    f"{sum(register_counts) / len(register_counts):.1f} mean"),
           ("sram", f"SRAM clock nets  {len(leaves) - len(register_counts)}"),
           ("macro", "macros"), ("synth", "synthesizer")]
left = x1 + 6
row = y1 - 4
text(os.environ.get("CLOCK_TREE_TITLE", "clock tree"), left, row, 3.2)
for layer, label in legend:
    row -= 6
    if layer in ("gate", "mux"):
        marker(layer, left + 1.5, row + 1.2, 3.0, diamond=True)
    elif layer.startswith("wire") or layer in ("leaf", "sram"):
        line(layer, left, row + 1.2, left + 3, row + 1.2, 0.6)
    else:
        marker(layer, left + 1.5, row + 1.2, 2.4)
    text(label, left + 5, row, 2.4)
    print(f"clock-tree-picture: {label}")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "clock_tree"
for number, (name, colour, dither) in enumerate(styles):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
if os.path.exists(os.environ["CLOCK_TREE_PNG"]):
    os.remove(os.environ["CLOCK_TREE_PNG"])
view.save_image(os.environ["CLOCK_TREE_PNG"], 1500, 1050)
if not os.path.isfile(os.environ["CLOCK_TREE_PNG"]):
    stop(f"no picture written to {os.environ['CLOCK_TREE_PNG']}")
print(f"clock-tree-picture: {os.environ['CLOCK_TREE_PNG']}")
print("CLOCK_TREE_PICTURE DONE")
