"""Streams the final DEF to GDS with the cells' layouts merged in.

python3 flow/gds_merge.py PLATFORM_DIR DEF GDS

Every shape must stand on a layer that the technology's layer map names, or that the kit's own cell layouts
use; the run fails otherwise. The DEF's placement blockages (the keep-outs around the SRAMs) are not
streamed: the map names no layer for them, and a chip's stream-in and DRC would flag the one that the reader
would make up.
"""
import glob
import re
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
config.produce_placement_blockages = False

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# the cells' own layouts replace their LEF abstracts; the SRAM has none and keeps its abstract
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
cell_layers = set()
for path in sorted(glob.glob(f"{platform}/gds/asap7sc7p5t_28_*_220121a.gds")):
    layout.read(path, merge)
    cells = db.Layout()
    cells.read(path)
    cell_layers |= {(info.layer, info.datatype) for info in (cells.get_info(i) for i in cells.layer_indexes())}

missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top.name]
if missing:
    print(f"gds: cells without layout: {' '.join(sorted(missing))}")
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# layers named by the technology's layer map, as 'NAME : LAYER/DATATYPE'
named = set()
for line in open(f"{platform}/KLayout/asap7.lyt"):
    for layer, datatype in re.findall(r"'[^':]+ : (\d+)/(\d+)'", line):
        named.add((int(layer), int(datatype)))
if not named:
    sys.exit("gds: no layer map in the technology file")
unnamed = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
    if shapes and (info.layer, info.datatype) not in named | cell_layers:
        unnamed.append(f"{info.layer}/{info.datatype} ({shapes} shapes)")
if unnamed:
    sys.exit(f"gds: shapes on layers that neither the layer map nor the cells' layouts name: {', '.join(unnamed)}")

layout.write(gds_path)
print(f"gds: wrote {gds_path}, top cell {top.name}, every layer named")
