# Congestion map picture of the top

import pya

# Inputs
# source (map written by the routed congestion report) and target (PNG) come
# from the command line, width (pixels) optionally.
image_width = int(globals().get("width", 900))

# Usage classes, as the upper bound of guide nets per free track, and colours
classes = [
    (0.0, "none", "#ffffff"),
    (0.2, "up to 20%", "#e8f1e4"),
    (0.4, "up to 40%", "#c7e3a9"),
    (0.6, "up to 60%", "#fee08b"),
    (0.8, "up to 80%", "#fdae61"),
    (0.9, "up to 90%", "#f46d43"),
    (1.0, "up to 100%", "#d73027"),
    (float("inf"), "over 100%", "#7f0000"),
]
no_track = ("no free track", "#b0b0b0")

# Text
# The view draws text in a bitmap font of fixed pixel size, so the legend is
# spaced by the measured width of its characters (11.3 pixels at size 5).
font_size = 5
character_pixels = 11.3

# Read the map
gcells = []
outlines = []
bands = []
cuts = []
with open(source) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "gcell":
            gcells.append([float(value) for value in fields[1:5]] + [int(fields[5]), int(fields[6])])
        elif fields[0] == "partition":
            outlines.append((fields[1], [float(value) for value in fields[2:6]]))
        elif fields[0] == "band":
            bands.append((fields[1], float(fields[2]), float(fields[3])))
        elif fields[0] == "cut":
            cuts.append(float(fields[1]))
if not gcells or not outlines or not cuts:
    raise RuntimeError(f"{source} holds no gcells, outlines or cuts")
west = min(gcell[0] for gcell in gcells)
south = min(gcell[1] for gcell in gcells)
east = max(gcell[2] for gcell in gcells)
north = max(gcell[3] for gcell in gcells)
print(f"read {len(gcells)} gcells from {source}")

# Layout of the picture, one layer a style
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
layers = {}
styles = {}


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


# Colour each gcell by its class
for name, colour in [(name, colour) for _, name, colour in classes] + [no_track]:
    styles[name] = (colour, colour, 0)
counts = {}
for x0, y0, x1, y1, demand, capacity in gcells:
    if capacity == 0:
        name = no_track[0]
    else:
        usage = demand / capacity
        name = next(name for bound, name, _ in classes if usage <= bound)
    counts[name] = counts.get(name, 0) + 1
    box(name, x0, y0, x1, y1)
print("gcells: " + ", ".join(f"{counts.get(name, 0)} {name}" for _, name, _ in classes))

# Outline the partitions within the map, and mark the bands and the cuts
# Band names stand west of the map, the cuts' x (um) above it, and the
# partition names at their west edges, clear of the cuts.
line_width = 0.25
um_per_pixel = (east - west) / image_width
row_height = 24 * um_per_pixel


def frame(style, x0, y0, x1, y1, width):
    for edge in ((x0, y0, x1, y0), (x0, y1, x1, y1), (x0, y0, x0, y1), (x1, y0, x1, y1)):
        box(style, edge[0] - width / 2, edge[1] - width / 2, edge[2] + width / 2, edge[3] + width / 2)


for name, (x0, y0, x1, y1) in outlines:
    x0, y0, x1, y1 = max(x0, west), max(y0, south), min(x1, east), min(y1, north)
    if x0 < x1 and y0 < y1:
        frame("outline", x0, y0, x1, y1, line_width)
        if x1 - x0 > len(name) * character_pixels * um_per_pixel:
            label(name, x0 + 2.0, (y0 + y1) / 2, pya.HAlign.HAlignLeft)
for name, y0, y1 in bands:
    label(name, west - 1.0, (y0 + y1) / 2, pya.HAlign.HAlignRight)
for cut in cuts:
    box("cut", cut - line_width, south, cut + line_width, north)
    label(f"{cut:.1f}", cut, north + row_height / 2)
styles["outline"] = ("#1f3355", "#1f3355", 0)
styles["cut"] = ("#000000", "#000000", 0)
styles["label"] = ("#000000", None, 1)
label_width = (len(max((name for name, _, _ in bands), key=len)) + 1) * character_pixels * um_per_pixel

# Legend under the map, wrapped at its width
x = west
y = south - row_height
for name in [name for _, name, _ in classes] + [no_track[0]]:
    length = 3 * row_height / 8 + (len(name) + 3) * character_pixels * um_per_pixel
    if x + length > east:
        x = west
        y -= row_height
    box(name, x, y - row_height / 4, x + row_height / 2, y + row_height / 4)
    frame("outline", x, y - row_height / 4, x + row_height / 2, y + row_height / 4, line_width / 2)
    label(name, x + 3 * row_height / 4, y, pya.HAlign.HAlignLeft)
    x += length
legend_bottom = y - row_height / 2

# Show each layer in its colours, the outlines and text on top
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-font", "0")
view.set_config("default-font-size", str(font_size))
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "congestion"
order = [name for _, name, _ in classes] + [no_track[0], "outline", "cut", "label"]
for style in (style for style in order if style in layers):
    edge_colour, fill, width = styles[style]
    info = layout.get_info(layers[style])
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
    properties.name = style
    properties.frame_color = int(edge_colour[1:], 16)
    properties.fill_color = int((fill or edge_colour)[1:], 16)
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# Save the picture with a small margin
margin = 2.0
region = pya.DBox(west - label_width - margin, legend_bottom - margin, east + margin, north + row_height + margin)
image_height = int(round(image_width * region.height() / region.width()))
view.save_image_with_options(target, image_width, image_height, 0, 2, 1, region, False)
print(f"wrote {target}, {image_width} x {image_height} pixels")
