import argparse
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--revb", required=True)
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--note", default="")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_files = [os.path.join(platform, name) for name in (
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
)]

# units, first match wins
units = [
    ("sram", "SRAMs (fakeregfile_128x64)", "#1b2a6b", None),
    ("spare", "spare cells (spareNN_*)", "#000000", r"spare\d+_"),
    ("deskew", "deskew banks (g_deskew)", "#8fbce6", r"g_deskew\["),
    ("ingress", "ingress ports (g_ingress)", "#2ca02c", r"g_ingress\["),
    ("vote", "vote (u_vote)", "#ff7f0e", r"u_vote\."),
    ("schedule", "schedule (u_schedule_queue)", "#8c564b", r"u_schedule_queue\."),
    ("crossbar", "crossbar (u_crossbar)", "#d62728", r"u_crossbar\."),
    ("egress", "elastic buffers (g_egress)", "#9467bd", r"g_egress\["),
    ("pass", "pass-through (u_pass_through)", "#17becf", r"u_pass_through\."),
    ("control", "control, AXI4-Lite, resets", "#bcbd22",
     r"(u_control_registers|u_axi_lite_slave|u_core_reset|u_axi_reset)\.|core_reset_delay\["),
    ("other", "buffers, top-level gates", "#b4b4b4", None),
]
fill_masters = re.compile(r"^(TAPCELL|FILLER|DECAP)")
bar_color = "#202020"
revb_color = "#e7298a"


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.index("\nCOMPONENTS")
    block = text[start:text.index("END COMPONENTS", start)]
    components = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", block, re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if place:
            name = match.group(1).replace("\\", "")
            components.append((name, match.group(2), int(place.group(1)), int(place.group(2)), place.group(3)))
    start = text.index("\nPINS")
    block = text[start:text.index("END PINS", start)]
    pins = []
    for match in re.finditer(r"^\s*- (\S+) \+ NET(.*?);\s*$", block, re.M | re.S):
        body = match.group(2)
        if "SPECIAL" in body:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", body)
        if place:
            pins.append((match.group(1).replace("\\", ""), int(place.group(1)), int(place.group(2))))
    return scale, die, components, pins


def pin_group(name):
    for prefix, group in (("ing_", "ing_*"), ("egr_", "egr_*"), ("pt_in", "pt_in"), ("pt_out", "pt_out"),
                          ("sch_", "sch_*"), ("s_axi_", "s_axi_*")):
        if name.startswith(prefix):
            return group
    return "clocks, resets, scan"


def pin_bands(pins, die):
    x0, y0, x1, y1 = die
    bands = {}
    for name, x, y in pins:
        side = min((x - x0, "W"), (x1 - x, "E"), (y - y0, "S"), (y1 - y, "N"))[1]
        along = y if side in "WE" else x
        key = (side, pin_group(name))
        low, high, count = bands.get(key, (along, along, 0))
        bands[key] = (min(low, along), max(high, along), count + 1)
    return bands


sizes = read_sizes(lef_files)
scale, die, components, pins = read_def(args.def_file)
scale_b, die_b, _, pins_b = read_def(args.revb)
if die_b != die or scale_b != scale:
    sys.exit("unit_picture: the two revisions have different outlines")

# layout in DEF units, so dbu = 1 / scale um
layout = db.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("xbs_slice_units")
layers = {key: layout.layer(number + 1, 0) for number, (key, _, _, _) in enumerate(units)}
um = scale

# cells by unit
unit_patterns = [(key, re.compile(pattern)) for key, _, _, pattern in units if pattern]
boxes = {key: [] for key, _, _, _ in units}
missing = set()
for name, master, x, y, orient in components:
    if fill_masters.match(master):
        continue
    if master not in sizes:
        missing.add(master)
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + round(width * um), y + round(height * um))
    if master == "fakeregfile_128x64":
        key = "sram"
    else:
        key = next((key for key, pattern in unit_patterns if pattern.match(name)), "other")
    boxes[key].append(box)
if missing:
    sys.exit("unit_picture: no LEF size for " + ", ".join(sorted(missing)))

for key, _, _, _ in units:
    shapes = top.shapes(layers[key])
    for box in boxes[key]:
        shapes.insert(box)

# unit extents and centroids
for key, label, _, _ in units:
    if not boxes[key]:
        continue
    extent = db.Box()
    sum_x = sum_y = 0
    for box in boxes[key]:
        extent += box
        sum_x += box.center().x
        sum_y += box.center().y
    count = len(boxes[key])
    print(f"unit {key}: {count} cells, x {extent.left / um:.1f} to {extent.right / um:.1f} um, "
          f"y {extent.bottom / um:.1f} to {extent.top / um:.1f} um, "
          f"centroid ({sum_x / count / um:.1f}, {sum_y / count / um:.1f}) um")

    # the middle 90% of the cell centres, which stray repair cells don't stretch
    xs = sorted(box.center().x for box in boxes[key])
    ys = sorted(box.center().y for box in boxes[key])
    low, high = int(0.05 * (count - 1)), int(0.95 * (count - 1))
    print(f"unit {key}: 90% of cells in x {xs[low] / um:.1f} to {xs[high] / um:.1f} um, "
          f"y {ys[low] / um:.1f} to {ys[high] / um:.1f} um")

# die, text and pin bars
die_layer = layout.layer(20, 0)
text_layer = layout.layer(21, 0)
bar_layer = layout.layer(22, 0)
revb_layer = layout.layer(23, 0)
leader_layer = layout.layer(24, 0)
x0, y0, x1, y1 = die
top.shapes(die_layer).insert(db.Box(x0, y0, x1, y1))
canvas = db.Box(x0, y0, x1, y1)
text_height = 3.4


# The view's sans stroke font takes up to 0.88 of its size a character, and capitals and brackets rise to
# 1.3 of it.
def text_width(string, height):
    return round(0.88 * height * len(string) * um)


def put_text(string, x, y, align="left", rotate=False, height=text_height):
    global canvas
    text = db.Text(string, db.Trans(db.Trans.R90 if rotate else db.Trans.R0, x, y))
    text.size = round(height * um)
    text.halign = {"left": db.Text.HAlignLeft, "center": db.Text.HAlignCenter, "right": db.Text.HAlignRight}[align]
    text.valign = db.Text.VAlignBottom
    top.shapes(text_layer).insert(text)
    width = text_width(string, height)
    left = {"left": 0, "center": -width // 2, "right": -width}[align]
    box = db.Box(left, round(-0.3 * height * um), left + width, round(1.3 * height * um))
    if rotate:
        box = box.transformed(db.Trans(db.Trans.R90))
    canvas += box.moved(x, y)


bands_a = pin_bands(pins, die)
bands_b = pin_bands(pins_b, die)
for name, bands in (("A", bands_a), ("B", bands_b)):
    for (side, group), (low, high, count) in sorted(bands.items()):
        print(f"pins {name} {side} {group}: {count} pins, {low / um:.3f} to {high / um:.3f} um")

# Revision B bars take only the groups that moved and sit one track further out.
moved = {key: band for key, band in bands_b.items() if bands_a.get(key, (0, 0, 0))[:2] != band[:2]}
bars = [(key, band, bar_layer, 0, key[1]) for key, band in bands_a.items()]
bars += [(key, band, revb_layer, 1, "rev B " + key[1]) for key, band in moved.items()]
gap = round(1.2 * um)
thickness = round(1.8 * um)
shortest = round(0.8 * um)
trim = round(0.3 * um)


# Bars are trimmed at both ends, so that groups that abut on the edge stay apart.
def bar_box(side, low, high, track):
    if high - low > shortest + 2 * trim:
        low, high = low + trim, high - trim
    elif high - low < shortest:
        low, high = (low + high - shortest) // 2, (low + high + shortest) // 2
    inner = gap + track * (thickness + gap)
    outer = inner + thickness
    if side == "W":
        return db.Box(x0 - outer, low, x0 - inner, high)
    if side == "E":
        return db.Box(x1 + inner, low, x1 + outer, high)
    if side == "S":
        return db.Box(low, y0 - outer, high, y0 - inner)
    return db.Box(low, y1 + inner, high, y1 + outer)


# bar labels
# North and south labels are set in rows outside the bars, from east to west. A label takes the first row
# where it is clear of the other labels and of every leader line that would have to pass through it, centred
# on its bar if it can be and otherwise starting at its leader, so the narrow south groups step down.
label_height = 3.0
spacing = round(1.2 * um)
clearance = round(0.6 * um)
row_pitch = round((1.6 * label_height + 1.0) * um)
label_edge = 2 * (gap + thickness) + gap + spacing
label_bars = [(bar_box(side, low, high, track), side, layer, label)
              for (side, _), (low, high, _), layer, track, label in bars]
placed = []
for box, side, layer, label in sorted(label_bars, key=lambda bar: -bar[0].center().x):
    top.shapes(layer).insert(box)
    if side == "W":
        put_text(label, box.left - spacing, box.center().y, align="center", rotate=True, height=label_height)
        continue
    if side == "E":
        put_text(label, box.right + spacing + round(label_height * um), box.center().y, align="center", rotate=True,
                 height=label_height)
        continue
    width = text_width(label, label_height)
    leader = box.center().x
    pending = [other.center().x for other, other_side, _, _ in label_bars
               if other_side == side and other.center().x < leader]
    found = None
    for row in range(len(label_bars)):
        for left, align in ((leader - width // 2, "center"), (leader - clearance, "left")):
            right = left + width
            if any(other_side == side and other_row == row and left < other_right + spacing
                   and right > other_left - spacing for other_side, other_row, other_left, other_right, _ in placed):
                continue
            if any(other_side == side and other_row < row and other_left - clearance < leader < other_right + clearance
                   for other_side, other_row, other_left, other_right, _ in placed):
                continue
            if any(other_side == side and other_row > row and left - clearance < other_leader < right + clearance
                   for other_side, other_row, _, _, other_leader in placed):
                continue
            if any(left - clearance < other_leader < right + clearance for other_leader in pending):
                continue
            found = (row, left, right, align)
            break
        if found:
            break
    row, left, right, align = found
    placed.append((side, row, left, right, leader))
    anchor = {"left": left, "center": leader}[align]
    if side == "S":
        baseline = y0 - label_edge - row * row_pitch - round(label_height * um)
        end = baseline + round(label_height * um) + 300
        top.shapes(leader_layer).insert(db.Edge(leader, box.bottom, leader, end))
    else:
        baseline = y1 + label_edge + row * row_pitch + round(0.3 * label_height * um)
        end = baseline - round(0.3 * label_height * um) - 300
        top.shapes(leader_layer).insert(db.Edge(leader, box.top, leader, end))
    put_text(label, anchor, baseline, align=align, height=label_height)

# title and legend
put_text("xbs_slice revision A, routed, cells by unit", x0, canvas.top + round(3 * um), height=4.4)
legend_x = canvas.right + round(8 * um)
swatch = round(3.4 * um)
legend_pitch = round(5.6 * um)
legend_y = y1 - swatch
for key, label, _, _ in units:
    top.shapes(layers[key]).insert(db.Box(legend_x, legend_y, legend_x + swatch, legend_y + swatch))
    put_text(label, legend_x + swatch + round(2 * um), legend_y)
    legend_y -= legend_pitch
legend_y -= round(2 * um)
for layer, label in ((bar_layer, "pin band, revision A"), (revb_layer, "pin band, revision B (moved)")):
    top.shapes(layer).insert(db.Box(legend_x, legend_y + swatch // 4, legend_x + swatch, legend_y + 3 * swatch // 4))
    put_text(label, legend_x + swatch + round(2 * um), legend_y)
    legend_y -= legend_pitch
legend_y -= round(1 * um)
for line in (f"die {(x1 - x0) / um:.3f} x {(y1 - y0) / um:.3f} um", "fill, tap and decap cells left out",
             "buffers: clock tree, repair, ports"):
    put_text(line, legend_x, legend_y, height=2.8)
    legend_y -= round(4.4 * um)

# render
# Text font 2 is the view's sans stroke font, which scales with the text size.
view = lay.LayoutView()
for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                    ("text-font", "2"), ("apply-text-trans", "true"), ("cell-box-visible", "false")):
    view.set_config(name, value)
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = top.name
view.max_hier()


def add_layer(layer, color, frame_color=None, dither=0, width=0):
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int((frame_color or color)[1:], 16)
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


view.clear_layers()
for key, _, color, _ in units:
    add_layer(layers[key], color, "#000000" if key == "sram" else None, width=1 if key == "sram" else 0)
add_layer(die_layer, "#ffffff", "#000000", dither=1, width=1)
add_layer(bar_layer, bar_color)
add_layer(revb_layer, revb_color)
add_layer(leader_layer, "#606060", width=1)
add_layer(text_layer, "#000000")

canvas = canvas.enlarged(round(3 * um), round(3 * um))
height = round(args.width * canvas.height() / canvas.width())
image = view.get_pixels_with_options(args.width, height, 0, 1, 0.0, canvas.to_dtype(layout.dbu))
data = image.to_png_data()

# note of origin, as a tEXt chunk after the header
if args.note:
    payload = b"Comment\0" + args.note.encode("latin-1")
    chunk = struct.pack(">I", len(payload)) + b"tEXt" + payload + struct.pack(">I", zlib.crc32(b"tEXt" + payload))
    data = data[:33] + chunk + data[33:]
with open(args.output, "wb") as output:
    output.write(data)
print(f"unit_picture: {args.output}, {args.width} x {height} px")
