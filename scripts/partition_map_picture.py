# Density or congestion map picture of a partition

import pya

# Inputs
# source (map written by the density map or the partition congestion
# report) and target (PNG) come from the command line, width (pixels of one
# panel) and regions (a density map whose regions are outlined too)
# optionally.
panel_pixels = int(globals().get("width", 840))
region_source = globals().get("regions")

# Classes of each kind of map, as upper bounds of the value, and colours
class_sets = {
    "density": (
        [
            (0.0, "empty", "#ffffff"),
            (0.3, "up to 30%", "#e8f1e4"),
            (0.5, "up to 50%", "#c7e3a9"),
            (0.6, "up to 60%", "#fee08b"),
            (0.7, "up to 70%", "#fdae61"),
            (0.8, "up to 80%", "#f46d43"),
            (0.9, "up to 90%", "#d73027"),
            (float("inf"), "over 90%", "#7f0000"),
        ],
        ("no room", "#b0b0b0"),
    ),
    "congestion": (
        [
            (0.0, "none", "#ffffff"),
            (0.2, "up to 20%", "#e8f1e4"),
            (0.4, "up to 40%", "#c7e3a9"),
            (0.6, "up to 60%", "#fee08b"),
            (0.8, "up to 80%", "#fdae61"),
            (0.9, "up to 90%", "#f46d43"),
            (1.0, "up to 100%", "#d73027"),
            (float("inf"), "over 100%", "#7f0000"),
        ],
        ("no free track", "#b0b0b0"),
    ),
}

# Text
# The view draws text in a bitmap font of fixed pixel size, so labels are
# placed by the measured width of its characters (11.3 pixels at size 5).
font_size = 5
character_pixels = 11.3

# Read the map
kind = None
outline = None
macros = []
regions = []
panels = []
with open(source) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "map":
                kind = fields[1]
            elif fields[0] == "outline":
                outline = [float(value) for value in fields[1:5]]
            elif fields[0] == "macro":
                macros.append((fields[1], [float(value) for value in fields[2:6]]))
            elif fields[0] == "region":
                regions.append((fields[1], [float(value) for value in fields[2:6]], float(fields[6])))
            elif fields[0] == "panel":
                panels.append((" ".join(fields[1:]), []))
            elif fields[0] == "bin":
                value = None if fields[5] == "-" else float(fields[5])
                panels[-1][1].append([float(value) for value in fields[1:5]] + [value])
            else:
                raise ValueError(fields[0])
        except (ValueError, IndexError) as error:
            raise RuntimeError(f"{source}:{number}: unparsed line ({error})")

# Take the regions of another map, without their densities
if region_source:
    with open(region_source) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["region"]:
                regions.append((fields[1], [float(value) for value in fields[2:6]], None))
    if not regions:
        raise RuntimeError(f"{region_source} holds no regions")
if kind not in class_sets or outline is None or not panels or not all(bins for _, bins in panels):
    raise RuntimeError(f"{source} holds no known kind, outline or bins")
classes, no_value = class_sets[kind]
west, south, east, north = outline
print(f"read {sum(len(bins) for _, bins in panels)} bins in {len(panels)} panels from {source}")

# Layout of the picture, one layer a style
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("map")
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


def frame(style, x0, y0, x1, y1, width):
    for edge in ((x0, y0, x1, y0), (x0, y1, x1, y1), (x0, y0, x0, y1), (x1, y0, x1, y1)):
        box(style, edge[0] - width / 2, edge[1] - width / 2, edge[2] + width / 2, edge[3] + width / 2)


# Scale
# Panels stand side by side, a tenth of the outline's width apart.
gap = (east - west) / 10
pitch = east - west + gap
image_width = panel_pixels * len(panels)
um_per_pixel = (len(panels) * pitch - gap) / image_width
row_height = 24 * um_per_pixel
line_width = 0.25


def text_width(text):
    return len(text) * character_pixels * um_per_pixel


# Colour each bin by its class
for name, colour in [(name, colour) for _, name, colour in classes] + [no_value]:
    styles[name] = (colour, colour, 0)
for index, (title, bins) in enumerate(panels):
    shift = index * pitch
    counts = {}
    for x0, y0, x1, y1, value in bins:
        name = no_value[0] if value is None else next(name for bound, name, _ in classes if value <= bound)
        counts[name] = counts.get(name, 0) + 1
        box(name, x0 + shift, y0, x1 + shift, y1)
    names = [name for _, name, _ in classes] + [no_value[0]]
    print(f"{title}: " + ", ".join(f"{counts.get(name, 0)} {name}" for name in names))

# Frame the outline, the macros and the regions in every panel
# A label that is wider than its region stands under the panel instead.
label_rows = 0
for index, (title, _) in enumerate(panels):
    shift = index * pitch
    frame("outline", west + shift, south, east + shift, north, line_width)
    label(title, (west + east) / 2 + shift, north + row_height / 2)
    for name, (x0, y0, x1, y1) in macros:
        frame("macro", x0 + shift, y0, x1 + shift, y1, line_width)
        name = name.split(".")[0]
        if text_width(name) < x1 - x0 - 1.0:
            label(name, (x0 + x1) / 2 + shift, (y0 + y1) / 2)
    below = []
    for name, (x0, y0, x1, y1), value in regions:
        frame("region", x0 + shift, y0, x1 + shift, y1, 2 * line_width)
        text = name if value is None else f"{name} {100 * value:.1f}%"
        if text_width(text) < x1 - x0 - 2.0:
            label(text, x0 + 1.0 + shift, y1 - row_height / 2, pya.HAlign.HAlignLeft)
        else:
            below.append((text, (x0 + x1) / 2 + shift))
    for text, x in below:
        label(text, x, south - row_height / 2)
    label_rows = max(label_rows, 1 if below else 0)
styles["outline"] = ("#000000", "#000000", 0)
styles["macro"] = ("#8c5a00", "#8c5a00", 0)
styles["region"] = ("#1f3355", "#1f3355", 0)
styles["label"] = ("#000000", None, 1)

# Legend under the panels, wrapped at their width
right = east + (len(panels) - 1) * pitch
x = west
y = south - (label_rows + 1) * row_height
for name in [name for _, name, _ in classes] + [no_value[0]]:
    length = 3 * row_height / 8 + text_width(name + "   ")
    if x + length > right:
        x = west
        y -= row_height
    box(name, x, y - row_height / 4, x + row_height / 2, y + row_height / 4)
    frame("outline", x, y - row_height / 4, x + row_height / 2, y + row_height / 4, line_width / 2)
    label(name, x + 3 * row_height / 4, y, pya.HAlign.HAlignLeft)
    x += length
legend_bottom = y - row_height / 2

# Show each layer in its colours, the frames and text on top
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-font", "0")
view.set_config("default-font-size", str(font_size))
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "map"
order = [name for _, name, _ in classes] + [no_value[0], "outline", "macro", "region", "label"]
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
region = pya.DBox(west - margin, legend_bottom - margin, right + margin, north + row_height + margin)
image_height = int(round(image_width * region.height() / region.width()))
view.save_image_with_options(target, image_width, image_height, 0, 2, 1, region, False)
print(f"wrote {target}, {image_width} x {image_height} pixels")
