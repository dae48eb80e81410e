"""Streams the final DEF to GDS with the cells' layouts merged in.

python3 flow/gds_merge.py PLATFORM_DIR DEF GDS
"""
import glob
import sys

import klayout.db as db

platform, def_path, gds_path = sys.argv[1:4]

technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + sorted(
    glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")
) + [f"{platform}/lef/fakeram_256x64.lef"]
config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# the cells' own layouts replace their LEF abstracts; the SRAM has none and keeps its abstract
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in sorted(glob.glob(f"{platform}/gds/asap7sc7p5t_28_*_220121a.gds")):
    layout.read(path, merge)

missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top.name]
if missing:
    print(f"gds: cells without layout: {' '.join(sorted(missing))}")
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(gds_path)
print(f"gds: wrote {gds_path}, top cell {top.name}")
