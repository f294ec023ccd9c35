# Floorplan picture of the top

import glob
import os
import re

import pya

# Inputs
# platform, views (partition LEF folder), partitions (names), source (DEF)
# and target (PNG) come from the command line, width (pixels) optionally.
image_width = int(globals().get("width", 900))

# Pin groups, first match wins
pin_groups = [
    ("ring in", r"ring_in_", "#e6194b"),
    ("ring out", r"ring_out_", "#f58231"),
    ("weight fill", r"wfill_", "#3cb44b"),
    ("activation", r"act_", "#4363d8"),
    ("result", r"res_", "#911eb4"),
    ("clock, reset", r"(clk|rst_n)$", "#000000"),
    ("register port", r"reg_", "#008080"),
    ("scan, test", r"(scan_|test_mode)", "#9a6324"),
]

# Pin ticks, one lane a group outside the die
# A tick is wider than the 0.192 um pin pitch, so that neighbouring pins of a
# group join into one bar.
pin_tick_length = 2.4
pin_tick_width = 0.3
pin_lane_pitch = 3.0
pin_lane_gap = 1.0

# Text
# The view draws text in a bitmap font of fixed pixel size, so the legend is
# spaced by the measured width of its characters (11.3 pixels at size 5).
font_size = 5
character_pixels = 11.3

# Colours, fills and frame widths, in drawing order
styles = {
    "die": ("#606060", None, 1),
    "cell": ("#404040", "#404040", 1),
    "macro": ("#8c5a00", "#f3dfb0", 2),
    "partition": ("#4a6fa5", "#dbe6f4", 2),
}
for group, _, colour in pin_groups:
    styles[group] = (colour, colour, 1)
styles["label"] = ("#1f3355", None, 1)


# Sizes and classes of the masters in the LEF files
def read_masters(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            kind = re.search(r"^\s*CLASS ([A-Z ]+?) ;", body, re.M)
            if not size or not kind:
                raise RuntimeError(f"{path}: MACRO {name} has no SIZE or CLASS")
            masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    return masters


lef_dir = os.path.join(platform, "lef")
lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs.append(os.path.join(lef_dir, "fakeram_256x64.lef"))
partition_lefs = [os.path.join(views, name + ".lef") for name in partitions.split()]
masters = read_masters(lefs)
partition_masters = read_masters(partition_lefs)
masters.update(partition_masters)
print(f"read {len(masters)} masters from {len(lefs) + len(partition_lefs)} LEF files")

# Read the die, the components and the signal pins of the DEF
# The sections after PINS hold only wires, so reading stops there.
die = None
scale = None
components = []
pins = []
section = None
statement = ""
with open(source) as handle:
    for line in handle:
        text = line.strip()
        if section is None:
            if text.startswith("UNITS DISTANCE MICRONS"):
                scale = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                die = [value / scale for value in numbers[:4]]
            elif text.startswith(("COMPONENTS ", "PINS ")):
                section = text.split()[0]
            elif text.startswith(("SPECIALNETS ", "NETS ")):
                break
            continue
        if text == f"END {section}":
            section = None
            continue
        statement += " " + text
        if not text.endswith(";"):
            continue
        if section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not match:
                raise RuntimeError(f"cannot read the component: {statement[:80]}")
            name, master, x, y, orient = match.groups()
            components.append((name, master, int(x) / scale, int(y) / scale, orient))
        elif "+ USE SIGNAL" in statement:
            match = re.match(r"\s*- (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            if not match:
                raise RuntimeError(f"cannot read the pin: {statement[:80]}")
            pins.append((match.group(1), int(match.group(2)) / scale, int(match.group(3)) / scale))
        statement = ""
if die is None or not components or not pins:
    raise RuntimeError(f"{source}: no DIEAREA, COMPONENTS or PINS")
print(f"read {len(components)} components and {len(pins)} signal pins from {source}")

# Layout of the picture, one layer a style
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
layers = {}


def box(style, x0, y0, x1, y1):
    if style not in layers:
        layers[style] = layout.layer(len(layers) + 1, 0, style)
    top.shapes(layers[style]).insert(pya.DBox(x0, y0, x1, y1))


def label(text, x, y, anchor=pya.HAlign.HAlignCenter):
    if "label" not in layers:
        layers["label"] = layout.layer(len(layers) + 1, 0, "label")
    item = pya.DText(text, pya.DTrans(pya.DVector(x, y)))
    item.halign = anchor
    item.valign = pya.VAlign.VAlignCenter
    top.shapes(layers["label"]).insert(item)


# Draw the die, the partitions, the macros and the cells
# Fill and tap cells are left out, so that the logic stands out.
box("die", *die)
counts = {"partition": 0, "macro": 0, "cell": 0}
for name, master, x, y, orient in components:
    if master not in masters:
        raise RuntimeError(f"no LEF gives the master {master}")
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    width, height, lef_class = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master in partition_masters:
        kind = "partition"
        label(name, x + width / 2, y + height / 2)
    elif lef_class.startswith("BLOCK"):
        kind = "macro"
    else:
        kind = "cell"
    box(kind, x, y, x + width, y + height)
    counts[kind] += 1
print(f"drew {counts['partition']} partitions, {counts['macro']} macros and {counts['cell']} cells")


# Draw a tick for each signal pin
def group_of(pin):
    for group, pattern, _ in pin_groups:
        if re.match(pattern, pin):
            return group
    raise RuntimeError(f"pin {pin} belongs to no group")


def edge_of(x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


edge_groups = {}
for pin, x, y in pins:
    edge_groups.setdefault(edge_of(x, y), {}).setdefault(group_of(pin), []).append((x, y))
order = [group for group, _, _ in pin_groups]
half = pin_tick_width / 2
for edge, groups in edge_groups.items():
    for lane, group in enumerate(sorted(groups, key=order.index)):
        inner = pin_lane_gap + lane * pin_lane_pitch
        outer = inner + pin_tick_length
        for x, y in groups[group]:
            if edge == "north":
                box(group, x - half, die[3] + inner, x + half, die[3] + outer)
            elif edge == "south":
                box(group, x - half, die[1] - outer, x + half, die[1] - inner)
            elif edge == "west":
                box(group, die[0] - outer, y - half, die[0] - inner, y + half)
            else:
                box(group, die[2] + inner, y - half, die[2] + outer, y + half)
        print(f"{edge} edge, lane {lane}: {len(groups[group])} {group} pins")
lanes = {edge: pin_lane_gap + len(groups) * pin_lane_pitch for edge, groups in edge_groups.items()}

# Legend under the die, wrapped at the die's width
west = die[0] - lanes.get("west", 0)
east = die[2] + lanes.get("east", 0)
um_per_pixel = (east - west) / image_width
entries = [("standard cells", "cell"), ("activation SRAM", "macro")] + [(group, group) for group in order]
row_height = 24 * um_per_pixel
x = die[0]
y = die[1] - lanes.get("south", 0) - row_height
for text, style in entries:
    length = 3 * row_height / 8 + (len(text) + 3) * character_pixels * um_per_pixel
    if x + length > die[2]:
        x = die[0]
        y -= row_height
    box(style, x, y - row_height / 4, x + row_height / 2, y + row_height / 4)
    label(text, x + 3 * row_height / 4, y, pya.HAlign.HAlignLeft)
    x += length
legend_bottom = y - row_height / 2

# Show each layer in its colours
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-font", "0")
view.set_config("default-font-size", str(font_size))
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "floorplan"
for style in (style for style in styles if style in layers):
    edge_colour, fill, width = styles[style]
    layer_index = layers[style]
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer_index)
    properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
    properties.name = style
    properties.frame_color = int(edge_colour[1:], 16)
    properties.fill_color = int((fill or edge_colour)[1:], 16)
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# Save the picture with a small margin
margin = 3.0
region = pya.DBox(west - margin, legend_bottom - margin, east + margin, die[3] + lanes.get("north", 0) + margin)
image_height = int(round(image_width * region.height() / region.width()))
view.save_image_with_options(target, image_width, image_height, 0, 2, 1, region, False)
print(f"wrote {target}, {image_width} x {image_height} pixels")
