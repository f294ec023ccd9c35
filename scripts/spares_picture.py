# Spare cells picture of a level

import glob
import os
import re

import pya

# Inputs
# platform, source (final DEF) and target (PNG) come from the command line.
# Optional: macro (macro LEF names in the platform), views (partition LEF
# folder), edits (the change's edit file), title, width (pixels) and
# self_test (1 to plant a left-out and an added spare in the edits first).
for name in ("platform", "source", "target"):
    if name not in globals():
        raise RuntimeError(f"spares picture: give -rd {name}=...")
image_width = int(globals().get("width", 1200))
macro_names = globals().get("macro", "").replace(",", " ").split()
views_dir = globals().get("views")
edits_path = globals().get("edits")
for path in [source, platform] + ([views_dir] if views_dir else []) + ([edits_path] if edits_path else []):
    if not os.path.exists(path):
        raise RuntimeError(f"spares picture: {path} does not exist")

# Flop pins that keep their clock, scan enable and scan chain nets
flop_kept_pins = {"CLK", "SE", "SI"}

# Spare cells are drawn at least this many pixels wide, so that every one
# shows at the top's scale, where a NAND2 is about one pixel.
spare_pixels = 3.0
used_pixels = 6.0

# Text
# The view draws text in a bitmap font of fixed pixel size, so the legend is
# spaced by the measured width of its characters (11.3 pixels at size 5).
font_size = 5
character_pixels = 11.3

# Colours, fills and frame widths
styles = {
    "die": ("#606060", None, 1),
    "core": ("#a0a0a0", None, 1),
    "cell": ("#c8c8c8", "#dcdcdc", 0),
    "macro": ("#8c5a00", "#f3dfb0", 2),
    "partition": ("#4a6fa5", "#dbe6f4", 2),
    "group": ("#1a9850", None, 2),
    "spare": ("#1a9850", "#66bd63", 1),
    "used": ("#67000d", "#e31a1c", 2),
    "label": ("#1f3355", None, 1),
}


# Sizes, classes and input pins of the masters in the LEF files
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
            inputs = set(re.findall(r"^\s*PIN (\S+)\s+DIRECTION INPUT ;", body, re.M))
            masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1), inputs)
    return masters


lef_dir = os.path.join(platform, "lef")
lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
if not lefs:
    raise RuntimeError(f"spares picture: no standard cell LEF in {lef_dir}")
lefs += [os.path.join(lef_dir, name + ".lef") for name in macro_names]
partition_lefs = sorted(glob.glob(os.path.join(views_dir, "*.lef"))) if views_dir else []
if views_dir and not partition_lefs:
    raise RuntimeError(f"spares picture: no LEF in {views_dir}")
for path in lefs + partition_lefs:
    if not os.path.isfile(path):
        raise RuntimeError(f"spares picture: {path} does not exist")
masters = read_masters(lefs)
partition_masters = read_masters(partition_lefs)
masters.update(partition_masters)
with open(lefs[0]) as handle:
    site = re.search(r"^SITE \S+.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", handle.read(), re.S | re.M)
if not site:
    raise RuntimeError(f"spares picture: {lefs[0]} has no SITE")
row_height = float(site.group(2))
print(f"read {len(masters)} masters from {len(lefs) + len(partition_lefs)} LEF files")

# Read the die, the rows and the components of the DEF
# Only the connection lists of the nets are kept, and only for pins of spare
# cells, because the wiring makes up most of a routed DEF.
design = None
die = None
scale = None
rows = []
components = []
spare_pins = {}
net_sizes = {}
section = None
statement = ""
finished = False
with open(source) as handle:
    for line in handle:
        text = line.strip()
        if section is None:
            if text.startswith("DESIGN "):
                design = text.split()[1]
            elif text.startswith("UNITS DISTANCE MICRONS"):
                scale = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                die = [value / scale for value in numbers[:4]]
            elif text.startswith("ROW "):
                fields = text.split()
                x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
                rows.append((x / scale, y / scale, (x + count * step) / scale, y / scale + row_height))
            elif text.startswith(("COMPONENTS ", "NETS ")):
                section = text.split()[0]
            elif text == "END DESIGN":
                finished = True
            continue
        if text == f"END {section}":
            section = None
            continue
        if section == "COMPONENTS":
            statement += " " + text
            if not text.endswith(";"):
                continue
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not match:
                raise RuntimeError(f"cannot read the component: {statement[:80]}")
            name, master, x, y, orient = match.groups()
            components.append((name, master, int(x) / scale, int(y) / scale, orient))
            statement = ""
            continue

        # Collect a net's connections up to its first property or wire
        if text.startswith("- "):
            statement = text[2:]
        elif statement:
            statement += " " + text
        else:
            continue
        if " + " not in f" {text} " and not text.endswith(";"):
            continue
        connections = re.split(r" \+ |;", f"{statement} ")[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", connections)
        spare = [(inst, pin) for inst, pin in pins if inst.startswith("spare_")]
        for inst, pin in spare:
            spare_pins[(inst, pin)] = connections.split()[0]
        if spare:
            net_sizes[connections.split()[0]] = len(pins)
        statement = ""
if not finished:
    raise RuntimeError(f"spares picture: {source} has no END DESIGN, so it may still be being written")
if die is None or not rows or not components:
    raise RuntimeError(f"spares picture: {source} has no DIEAREA, ROW or COMPONENTS")
print(f"read {len(components)} components and {len(net_sizes)} nets on spare cells from {source}")


# Count phrase
def cells(count):
    return f"{count} spare cell{'' if count == 1 else 's'}"


# Sort the spare cells into groups by their tie cells
groups = {}
for name, master, x, y, orient in components:
    if master not in masters:
        raise RuntimeError(f"spares picture: no LEF gives the master {master} (add -rd macro=... or -rd views=...)")
    if name.startswith("spare_") and name.endswith("_tie") and master.startswith("TIELO"):
        groups[name[: -len("_tie")]] = []
if not groups:
    raise RuntimeError(f"spares picture: {source} has no spare cells (no spare_*_tie cell)")
ties = {group + "_tie" for group in groups}
spares = {}
for name, master, x, y, orient in components:
    if not name.startswith("spare_") or name in ties:
        continue
    owners = [group for group in groups if name.startswith(group + "_")]
    if not owners:
        raise RuntimeError(f"spares picture: {name} belongs to no spare group")
    group = max(owners, key=len)
    groups[group].append(name)
    spares[name] = (group, master)
if not spares:
    raise RuntimeError(f"spares picture: {source} has tie cells but no spare cells")


# Mark a spare used when an input has left its tie net
# A combinational spare whose output drives a net counts as used as well,
# because an inverter on the tie net can serve as a tie-high cell.
def is_used(name):
    group, master = spares[name]
    inputs = masters[master][3]
    if not inputs:
        raise RuntimeError(f"spares picture: the LEF gives {master} no input pin")
    flop = "CLK" in inputs
    if flop:
        inputs = inputs - flop_kept_pins
    if any(spare_pins.get((name, pin)) != group + "_tie_lo" for pin in inputs):
        return True
    if flop:
        return False
    outputs = [spare_pins[(inst, pin)] for inst, pin in spare_pins if inst == name and pin not in inputs]
    return any(net_sizes[net] > 1 for net in outputs)


used = {name for name in spares if is_used(name)}
for group in sorted(groups):
    taken = sorted(name[len(group) + 1 :] for name in groups[group] if name in used)
    print(f"{group}: {cells(len(groups[group]))}, {len(taken)} used {' '.join(taken)}".rstrip())

# Compare with the spare cells that the edit file names
# The file is read for words, so an edit script, its list of spares taken or
# a plain list of names all serve. Tie cells and tie nets are skipped.
def disagreements(words):
    """The named spares unused in the DEF and the used spares not named."""
    tie_nets = {group + "_tie_lo" for group in groups}
    unknown = sorted(words - set(spares) - ties - tie_nets)
    if unknown:
        raise RuntimeError(f"spares picture: {edits_path} names {' '.join(unknown)}, which the DEF has no spare cell of")
    named = words & set(spares)
    if not named:
        raise RuntimeError(f"spares picture: {edits_path} names no spare cell")
    return named, sorted(named - used), sorted(used - named)


named = set()
if edits_path:
    with open(edits_path) as handle:
        words = set(re.findall(r"\bspare_\w+", handle.read()))

    # Self-test: the comparison must find a used spare left out of the
    # edits, and an unused spare added to them
    if globals().get("self_test") == "1":
        if not words & used:
            raise RuntimeError("spares picture: self-test: the edits name no used spare, so none can be left out")
        dropped = min(words & used)
        unused = sorted(set(spares) - used)
        if not unused:
            raise RuntimeError("spares picture: self-test: every spare is used, so none can be added")
        for fault, faulty in ((f"{dropped} left out", words - {dropped}), (f"{unused[0]} added", words | {unused[0]})):
            _, unused_named, unnamed_used = disagreements(faulty)
            if not unused_named and not unnamed_used:
                raise RuntimeError(f"spares picture: self-test: the edits with {fault} were not caught")
            print(f"spares picture: self-test: the edits with {fault} disagree with the DEF, as they must")

    named, unused_named, unnamed_used = disagreements(words)
    print(f"{edits_path} names {cells(len(named))}")
    if unused_named or unnamed_used:
        for name in unused_named:
            print(f"named in the edits but unused in the DEF: {name}")
        for name in unnamed_used:
            print(f"used in the DEF but not named in the edits: {name}")
        raise RuntimeError(
            f"spares picture: the edits and the DEF disagree on {cells(len(unused_named) + len(unnamed_used))}"
        )

# Layout of the picture, one layer a style
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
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


# Name a macro by its parent instance, one word a line
# The view's bitmap font cannot turn text, and a macro is narrower than its
# instance name at the ring engine's scale.
def macro_label(name):
    parts = name.split(".")
    own = parts[-2] if len(parts) > 1 and parts[-1] == "u_macro" else parts[-1]
    return "\n".join(own.removeprefix("u_").split("_"))


margin = 0.02 * (die[2] - die[0])
west = die[0] - margin
east = die[2] + margin
um_per_pixel = (east - west) / image_width
line_height = 24 * um_per_pixel

# Draw the die and the core
box("die", *die)
box("core", min(row[0] for row in rows), min(row[1] for row in rows),
    max(row[2] for row in rows), max(row[3] for row in rows))

# Draw the partitions, the macros and the cells
# Fill and tap cells are left out, so that the logic stands out.
counts = {"partition": 0, "macro": 0, "cell": 0}
places = {}
names_drawn = []
for name, master, x, y, orient in components:
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    width, height, lef_class, _ = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    places[name] = (x, y, x + width, y + height)
    if name in spares or name in ties:
        continue
    if master in partition_masters:
        kind = "partition"
    elif lef_class.startswith("BLOCK"):
        kind = "macro"
    else:
        kind = "cell"
    box(kind, x, y, x + width, y + height)
    if kind != "cell":
        text = macro_label(name) if kind == "macro" else name
        label(text, x + width / 2, y + height / 2)
        names_drawn.append((text, x + width / 2, y + height / 2))
    counts[kind] += 1
print(f"drew {counts['partition']} partitions, {counts['macro']} macros and {counts['cell']} cells")


# Draw a spare cell no smaller than the given width in pixels
def spare_box(style, name, pixels):
    x0, y0, x1, y1 = places[name]
    half = pixels * um_per_pixel / 2
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    box(style, min(x0, x - half), min(y0, y - half), max(x1, x + half), max(y1, y + half))


# Draw each group with its outline
outlines = []
for group, names in sorted(groups.items()):
    for name in names:
        if name in used:
            spare_box("used", name, used_pixels)
        else:
            spare_box("spare", name, spare_pixels)
    members = [places[name] for name in names + [group + "_tie"]]
    pad = 2 * spare_pixels * um_per_pixel
    x0 = min(place[0] for place in members) - pad
    y0 = min(place[1] for place in members) - pad
    x1 = max(place[2] for place in members) + pad
    y1 = max(place[3] for place in members) + pad
    box("group", x0, y0, x1, y1)
    outlines.append((x0, y0, x1, y1))

# Name each group beside its outline, where the name overlaps no other
text_height = 16 * um_per_pixel
taken = list(outlines)
for text, x, y in names_drawn:
    lines = text.split("\n")
    half = max(len(line) for line in lines) * character_pixels * um_per_pixel / 2
    taken.append((x - half, y - len(lines) * text_height / 2, x + half, y + len(lines) * text_height / 2))
for group, (x0, y0, x1, y1) in zip(sorted(groups), outlines):
    text = group[len("spare_") :]
    half = len(text) * character_pixels * um_per_pixel / 2
    gap = text_height / 2 + um_per_pixel
    middle = (x0 + x1) / 2
    candidates = [
        (middle, y1 + gap),
        (middle, y0 - gap),
        (x1 + half + 2 * um_per_pixel, (y0 + y1) / 2),
        (x0 - half - 2 * um_per_pixel, (y0 + y1) / 2),
        (middle, y1 + gap + text_height),
        (middle, y0 - gap - text_height),
    ]
    for x, y in candidates:
        x = min(max(x, die[0] + half), die[2] - half)
        area = (x - half, y - text_height / 2, x + half, y + text_height / 2)
        if not any(area[0] < other[2] and other[0] < area[2] and area[1] < other[3] and other[1] < area[3]
                   for other in taken):
            break
    else:
        x, y = candidates[0]
        x = min(max(x, die[0] + half), die[2] - half)
        area = (x - half, y - text_height / 2, x + half, y + text_height / 2)
        print(f"{group}: every place for its name overlaps another, so it goes above")
    taken.append(area)
    label(text, x, y)

# Write the title above the die
summary = f"{cells(len(spares))} in {len(groups)} groups, {len(used)} used"
heading = globals().get("title") or f"{design}: {summary}"
label(heading, die[0], die[3] + line_height, pya.HAlign.HAlignLeft)

# Legend under the die, wrapped at the die's width
entries = [("standard cells", "cell")]
if counts["macro"]:
    entries.append(("macros", "macro"))
if counts["partition"]:
    entries.append(("partitions", "partition"))
entries += [("spare cells", "spare"), ("spare groups", "group")]
entries.append(("spare cells used by the change" if edits_path else "spare cells in use", "used"))
x = die[0]
y = die[1] - line_height
for text, style in entries:
    length = 3 * line_height / 8 + (len(text) + 3) * character_pixels * um_per_pixel
    if x + length > die[2]:
        x = die[0]
        y -= line_height
    box(style, x, y - line_height / 4, x + line_height / 2, y + line_height / 4)
    label(text, x + 3 * line_height / 4, y, pya.HAlign.HAlignLeft)
    x += length
legend_bottom = y - line_height / 2

# Show each layer in its colours
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-font", "0")
view.set_config("default-font-size", str(font_size))
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "spares"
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

# Save the picture
region = pya.DBox(west, legend_bottom - margin / 2, east, die[3] + 2 * line_height)
image_height = int(round(image_width * region.height() / region.width()))
view.save_image_with_options(target, image_width, image_height, 0, 2, 1, region, False)
print(f"wrote {target}, {image_width} x {image_height} pixels")
print(f"spares picture: {summary}")
