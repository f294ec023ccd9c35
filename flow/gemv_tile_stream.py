# GEMV tile layout stream

import glob
import os

import pya

# Inputs
# platform, source (DEF), target (GDS), views (partition LEF folder) and
# partitions ("NAME=GDS NAME=GDS") come from the command line.
partition_gds = dict(item.split("=", 1) for item in partitions.split())
lef_dir = os.path.join(platform, "lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs.append(os.path.join(lef_dir, "fakeram_256x64.lef"))
lefs += [os.path.join(views, name + ".lef") for name in partition_gds]
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))

# Read the DEF with the platform's layer map and LEF files named in full
# The technology file names its LEF files relative to the DEF's folder, and a
# DEF read from elsewhere would lose its vias with a warning only.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(source, options)
top = layout.top_cell()
print(f"read {top.name}: {sum(1 for _ in top.each_inst())} instances")

# Empty the cells that the LEF drew, and keep the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Fill each standard cell with its own layout
for path in cell_gds:
    layout.read(path)
kit_cells = set()
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    kit_cells.update(cell.name for cell in library.each_cell())


def retarget(old, new):
    """Point every instance of the cell old at the cell new, and delete old."""
    for parent_index in list(old.each_parent_cell()):
        parent = layout.cell(parent_index)
        instances = [instance for instance in parent.each_inst() if instance.cell_index == old.cell_index()]
        for instance in instances:
            instance.cell_index = new.cell_index()
    layout.delete_cell(old.cell_index())


def same_layout(first, second):
    """Tell whether two cells of the layout hold the same shapes on every layer."""
    for layer in layout.layer_indexes():
        one = pya.Region(first.begin_shapes_rec(layer))
        other = pya.Region(second.begin_shapes_rec(layer))
        if not (one ^ other).is_empty():
            return False
    return True


# Merge each partition's own layout
# A partition's cells arrive renamed where the top has a cell of that name.
# A standard cell or a via that equals the top's is replaced by the top's
# one, so that every instance names its library cell, and the partition's
# own cell takes the place of the one that its LEF drew.
load = pya.LoadLayoutOptions()
load.cell_conflict_resolution = pya.LoadLayoutOptions.RenameCell
placements = {name: sum(1 for instance in top.each_inst() if instance.cell.name == name) for name in partition_gds}
for name, path in partition_gds.items():
    before = set(cell.cell_index() for cell in layout.each_cell())
    layout.read(path, load)
    arrived = [layout.cell(index) for index in layout.each_cell_top_down()
               if index not in before]
    merged = None
    replaced = 0
    for cell in arrived:
        original_name = cell.name.split("$")[0]
        if original_name == cell.name:
            continue
        original = layout.cell(original_name)
        if original_name == name:
            merged = cell
            continue
        if original_name in kit_cells or (original_name.startswith("VIA") and same_layout(cell, original)):
            retarget(cell, original)
            replaced += 1
        elif original_name.startswith("VIA"):
            layout.rename_cell(cell.cell_index(), f"{original_name}_{name}")
    if merged is None:
        raise RuntimeError(f"{path} holds no cell {name}")
    retarget(layout.cell(name), merged)
    layout.rename_cell(merged.cell_index(), name)
    print(f"merged {name} from {path}: {len(arrived)} cells, {replaced} of them replaced by the top's")

# Check that every partition stands in the top as often as the DEF places it
for name, count in placements.items():
    merged = sum(1 for instance in top.each_inst() if instance.cell.name == name and not instance.cell.is_empty())
    if merged != count:
        raise RuntimeError(f"the DEF places {count} of {name}, the merged layout {merged}")

# Only the SRAMs may stay empty, as black boxes
black_boxes = ("fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64")
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("VIA")]
unexpected = [name for name in empty if name not in black_boxes]
if unexpected:
    raise RuntimeError(f"no layout for the cells {', '.join(sorted(unexpected)[:10])}")
renamed = [cell.name for cell in layout.each_cell() if "$" in cell.name]
if renamed:
    raise RuntimeError(f"cells of a partition clash with the top's: {', '.join(renamed[:10])}")

# Drop the library cells that the design does not use
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# Write no timestamps, so that an unchanged layout streams to the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"wrote {target}: {top.name} with {layout.cells()} cells, black boxes: {', '.join(sorted(empty))}")
