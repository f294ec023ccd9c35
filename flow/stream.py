# Layout stream

import glob
import os

import pya

lef_dir = os.path.join(platform, "lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs.append(os.path.join(lef_dir, macro + ".lef"))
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

# Fill each cell with its own layout
# A macro with no layout in the kit stays an empty cell, a black box.
for path in cell_gds:
    layout.read(path)
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("VIA")]
unexpected = [name for name in empty if name != macro]
if unexpected:
    raise RuntimeError(f"no layout for the cells {', '.join(sorted(unexpected)[:10])}")

# Drop the library cells that the design does not use
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# Write no timestamps, so that an unchanged layout streams to the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"wrote {target}: {top.name} with {layout.cells()} cells, {macro} as a black box")
