# Rawson-AEC GDS merge

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
macros = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in macros]
cell_gds = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
cell_gds += [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in macros]

# Read the DEF with the cells' abstracts
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}, {layout.cells()} cells", flush=True)

# Replace each abstract by the cell's layout
abstracts = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
drawn = set()
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    names = {cell.name for cell in library.each_cell()}
    drawn |= names & abstracts
    replace = pya.LoadLayoutOptions()
    replace.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(path, replace)
    print(f"gds: {len(names & abstracts)} cells from {os.path.basename(path)}", flush=True)

# Fail on a used cell without a layout
# Vias of the DEF are drawn by the reader, so only cells that the LEF names
# must come from a GDS.
used = {layout.cell(index).name for index in top.called_cells()}
library_cells = set()
for path in lefs[1:]:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                library_cells.add(words[1])
missing = sorted((used & library_cells) - drawn)
if missing:
    print(f"gds: no layout for {', '.join(missing[:10])}", flush=True)
    sys.exit(1)

# Keep only the design's cells below the top
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(out_file)
print(f"gds: wrote {out_file}, {len(used & library_cells)} library cells", flush=True)
