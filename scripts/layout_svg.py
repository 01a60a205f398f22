import os
import re
import sys
from xml.sax.saxutils import escape

scale = 3.0
font = "Helvetica, Arial, 'Liberation Sans', 'DejaVu Sans', sans-serif"
ink = "#2b2b2b"
row_fill = "#dde6f0"
keepout_colour = "#c0392b"
role_fills = {"fakeregfile_128x64": "#f5d7ab", "fakeregfile_64x64": "#d9d0f0", "fakeram_256x64": "#f3cfcf",
              "fakeram7_2048x39": "#e6e0b8", "freq_synth": "#cfd8dc"}
pin_colours = ["#1f6fb2", "#2e8b3d", "#7b4fa8", "#c0392b", "#6b6b6b"]

# boxes
database = design = die = None
keepouts, rows, macros, pins = [], [], [], []
with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        kind, *fields = line.split()
        if kind == "database":
            database = fields[0]
        elif kind == "design":
            design = fields[0]
        elif kind == "die":
            die = list(map(float, fields))
        elif kind == "keepout":
            keepouts.append(list(map(float, fields)))
        elif kind == "row":
            rows.append(list(map(float, fields)))
        elif kind == "macro":
            name, master, orient = fields[:3]
            numbers = list(map(float, fields[3:]))
            macros.append({"name": name.replace("\\", ""), "master": master, "orient": orient,
                           "box": numbers[:4], "pins": numbers[4:]})
        elif kind == "pin":
            name, side, layer = fields[:3]
            pins.append({"name": name, "side": side, "layer": layer, "box": list(map(float, fields[3:]))})

# The picture is committed, so it names its database by the path in the checkout and not by where the build
# folder happens to live on the machine that drew it.
source = os.environ.get("PICTURE_SOURCE", database)
if os.path.isabs(source):
    sys.exit(f"layout_svg.py: {source} is not a path in the checkout; name the database by one (PICTURE_SOURCE)")

left, top = 46.0, 12.0
die_width = (die[2] - die[0]) * scale
die_height = (die[3] - die[1]) * scale
width = left + die_width + 46.0


def px(x):
    return left + (x - die[0]) * scale


def py(y):
    return top + (die[3] - y) * scale


def rect(box, **style):
    x0, y0, x1, y1 = box
    attributes = " ".join(f'{key.replace("_", "-")}="{value}"' for key, value in style.items())
    return (f'<rect x="{px(x0):.2f}" y="{py(y1):.2f}" width="{(x1 - x0) * scale:.2f}" '
            f'height="{(y1 - y0) * scale:.2f}" {attributes}/>')


def text_width(line, size):
    return 0.56 * size * len(line)


def label(x, y, lines, size=12, rotate=False, weight="normal", colour=ink, pill=False, anchor="middle"):
    line_height = 1.2 * size
    parts = [f'<g transform="translate({x:.2f},{y:.2f}){" rotate(-90)" if rotate else ""}">']
    if pill:
        pill_width = max(text_width(line, size) for line in lines) + 8
        pill_height = line_height * len(lines) + 2
        pill_x = {"middle": -pill_width / 2, "start": -4, "end": 4 - pill_width}[anchor]
        parts.append(f'<rect x="{pill_x:.2f}" y="{-pill_height / 2:.2f}" width="{pill_width:.2f}" '
                     f'height="{pill_height:.2f}" rx="3" fill="#ffffff" fill-opacity="0.88"/>')
    for index, line in enumerate(lines):
        baseline = (index - (len(lines) - 1) / 2) * line_height + 0.36 * size
        parts.append(f'<text x="0" y="{baseline:.2f}" font-size="{size}" font-weight="{weight}" '
                     f'fill="{colour}" text-anchor="{anchor}">{escape(line)}</text>')
    parts.append("</g>")
    return "".join(parts)


def centre(box):
    return px((box[0] + box[2]) / 2), py((box[1] + box[3]) / 2)


def union(boxes):
    return [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]


body = []

# die and standard-cell rows, merged where rows of the same extent stack
body.append(rect(die, fill="#fbfbfb", stroke="none"))
rows.sort(key=lambda row: (row[0], row[2], row[1]))
areas = []
for row in rows:
    last = areas[-1] if areas else None
    if last and abs(last[0] - row[0]) < 1e-6 and abs(last[2] - row[2]) < 1e-6 and abs(last[3] - row[1]) < 1e-3:
        last[3] = row[3]
    else:
        areas.append(list(row))
body.append('<g shape-rendering="crispEdges">')
body.extend(rect(area, fill=row_fill) for area in areas)
body.append("</g>")

# synthesizer keep-out
for keepout in keepouts:
    body.append(rect(keepout, fill="#f8dcd8", stroke=keepout_colour, stroke_width="1.2", stroke_dasharray="5 3"))

# macros with a dark line on their pin edge
for macro in macros:
    x0, y0, x1, y1 = macro["box"]
    body.append(rect(macro["box"], fill=role_fills.get(macro["master"], "#e0e0e0"), stroke="#5a4a3a",
                     stroke_width="0.8"))
    if macro["pins"]:
        on_west = abs(macro["pins"][0] - x0) < abs(macro["pins"][2] - x1)
        edge = px(x0) + 1.2 if on_west else px(x1) - 1.2
        body.append(f'<line x1="{edge:.2f}" y1="{py(y1):.2f}" x2="{edge:.2f}" y2="{py(y0):.2f}" '
                    f'stroke="#3a2f25" stroke-width="2.4"/>')
body.append(rect(die, fill="none", stroke=ink, stroke_width="1.5"))


def members(master):
    return [macro for macro in macros if macro["master"] == master]


# macro labels by role
for macro in members("freq_synth"):
    x, y = centre(macro["box"])
    body.append(label(x, y, ["frequency", "synthesizer", macro["name"]], size=13))
    for keepout in keepouts:
        ring = min(macro["box"][0] - keepout[0], keepout[2] - macro["box"][2], keepout[3] - macro["box"][3])
        body.append(label((px(keepout[0]) + px(keepout[2])) / 2, (py(keepout[3]) + py(macro["box"][3])) / 2,
                          [f"{ring:g} um keep-out"], size=10.5, colour=keepout_colour))

for macro in members("fakeram7_2048x39"):
    x, y = centre(macro["box"])
    body.append(label(x, y, ["sample history FIFO", "2048 x 39"], size=13, rotate=True))

for macro in members("fakeram_256x64"):
    reader, bank = re.search(r"u_hist_(\d+)\.u_bank_(\d+)", macro["name"]).groups()
    x, y = centre(macro["box"])
    body.append(label(x, y, ["histogram bank", f"reader {reader}, bank {bank}"], size=11.5, rotate=True))

buffers = members("fakeregfile_128x64")
for macro in buffers:
    reader = re.search(r"u_align_(\d+)", macro["name"]).group(1)
    x, y = centre(macro["box"])
    body.append(label(x, y, [f"reader {reader}"], size=11.5, rotate=True))
if buffers:
    column = union([macro["box"] for macro in buffers])
    x, y = centre(column)
    body.append(label(px(column[2]) + 10, y, ["alignment buffers"], size=13, rotate=True, pill=True))

tables = members("fakeregfile_64x64")
if tables:
    block = union([macro["box"] for macro in tables])
    readers = {re.search(r"g_reader\[(\d+)\]", macro["name"]).group(1) for macro in tables}
    lanes = {re.search(r"g_lane\[(\d+)\]", macro["name"]).group(1) for macro in tables}
    x, y = centre(block)
    body.append(label(x, y, ["lookup tables", f"{len(lanes)} lanes x {len(readers)} readers"], size=13, pill=True))

# block pins: a bar along the edge for each group of ports, with its layer
groups = []
for pin in sorted(pins, key=lambda pin: (pin["side"], pin["box"][0] + pin["box"][1])):
    x0, y0, x1, y1 = pin["box"]
    along = (y0 + y1) / 2 if pin["side"] in ("west", "east") else (x0 + x1) / 2
    prefix = pin["name"].split("_")[0]
    for group in groups:
        if group["side"] == pin["side"] and (prefix in group["prefixes"] or along - group["end"] < 3.0):
            group["end"] = max(group["end"], along)
            group["prefixes"].add(prefix)
            group["pins"].append(pin)
            break
    else:
        groups.append({"side": pin["side"], "start": along, "end": along, "prefixes": {prefix}, "pins": [pin]})


def port_names(group):
    buses = {}
    for pin in group["pins"]:
        match = re.fullmatch(r"(.*)\[(\d+)\]", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        buses.setdefault(base, []).append(bit)
    names = []
    for base, bits in buses.items():
        names.append(base if bits[0] is None else f"{base}[{max(bits)}:{min(bits)}]")
    return names


def short_names(group):
    by_prefix = {}
    for name in port_names(group):
        by_prefix.setdefault(name.split("_")[0], []).append(name)
    return [names[0] if len(names) == 1 else f"{prefix}_*" for prefix, names in by_prefix.items()]


sides = ["west", "east", "south", "north"]
groups.sort(key=lambda group: (sides.index(group["side"]),
                               -group["start"] if group["side"] in ("west", "east") else group["start"]))
key = []
for index, group in enumerate(groups):
    colour = pin_colours[index % len(pin_colours)]
    layers = sorted({pin["layer"] for pin in group["pins"]})
    tag = f"{', '.join(short_names(group))} ({', '.join(layers)})"
    start, end = group["start"] - 0.6, group["end"] + 0.6
    side = group["side"]
    gap, bar = 1 / scale, 6 / scale
    if side == "west":
        body.append(rect([die[0] - bar, start, die[0] - gap, end], fill=colour))
        body.append(label(px(die[0]) - 17, (py(start) + py(end)) / 2, [tag], size=12.5, rotate=True, colour=colour))
    elif side == "east":
        body.append(rect([die[2] + gap, start, die[2] + bar, end], fill=colour))
        body.append(label(px(die[2]) + 17, (py(start) + py(end)) / 2, [tag], size=12.5, rotate=True, colour=colour))
    elif side == "south":
        body.append(rect([start, die[1] - bar, end, die[1] - gap], fill=colour))
        body.append(label((px(start) + px(end)) / 2, py(die[1]) + 17, [tag], size=12.5, colour=colour))
    count = len(group["pins"])
    where = f"{side}, {', '.join(layers)}, {count} pin{'s' if count > 1 else ''}:"
    key.append((colour, where, ", ".join(port_names(group))))

# key to the pins and the shading
y = py(die[1]) + 40
for colour, where, names in key:
    body.append(f'<rect x="{left:.2f}" y="{y - 8:.2f}" width="10" height="10" fill="{colour}"/>')
    body.append(f'<text x="{left + 16:.2f}" y="{y + 1:.2f}" font-size="12" fill="{ink}">'
                f'<tspan font-weight="bold">{escape(where)}</tspan> {escape(names)}</text>')
    y += 17
y += 4
x = left
for fill, stroke, words in ((row_fill, "none", "standard-cell rows"), ("#f8dcd8", keepout_colour, "keep-out"),
                            ("#ffffff", "#5a4a3a", "macro, pin edge dark"),
                            (None, None, f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um")):
    if fill is None:
        body.append(f'<text x="{x:.2f}" y="{y + 1:.2f}" font-size="12" fill="{ink}">{escape(words)}</text>')
        continue
    body.append(f'<rect x="{x:.2f}" y="{y - 8:.2f}" width="14" height="10" fill="{fill}" stroke="{stroke}"/>')
    body.append(f'<text x="{x + 20:.2f}" y="{y + 1:.2f}" font-size="12" fill="{ink}">{escape(words)}</text>')
    x += 20 + text_width(words, 12) + 24
height = y + 10

with open(os.environ["PICTURE_SVG"], "w") as svg:
    svg.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}" '
              f'viewBox="0 0 {width:.0f} {height:.0f}" font-family="{font}">\n')
    svg.write(f"<!-- Generated by scripts/layout_svg.py (make readme-picture) from the boxes that "
              f"scripts/layout_outline.tcl dumps from {source}. Edits are lost on the next run. -->\n")
    svg.write(f"<title>{escape(design)} layout, {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um: macros by role, "
              f"synthesizer keep-out and pin sides</title>\n")
    svg.write(f'<rect width="{width:.0f}" height="{height:.0f}" fill="#ffffff"/>\n')
    svg.write("\n".join(body))
    svg.write("\n</svg>\n")
