"""Draws the floorplan of the final layout to a PNG.

python3 flow/picture.py PLATFORM_DIR DEF GDS PNG
"""
import glob
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform, def_path, gds_path, png_path = sys.argv[1:5]
width_px = 1000

# units by instance path, in legend order; the last takes every cell without a unit
units = [
    ("capture", r"gen_bus\[\d+\]\.u_capture\.", 0x1f77b4),
    ("hash", r"gen_bus\[\d+\]\.u_hash\.", 0xaec7e8),
    ("map table", r"u_map_table\.", 0xff7f0e),
    ("scheduler", r"u_scheduler\.", 0xd62728),
    ("key crossbar", r"u_key_crossbar\.", 0x2ca02c),
    ("banks", r"gen_bank\[\d+\]\.u_bank\.", 0x9467bd),
    ("merge", r"gen_merge\[\d+\]\.u_merge\.", 0xe377c2),
    ("result crossbar", r"u_result_crossbar\.", 0x17becf),
    ("entry queue", r"u_entry_queue\.", 0xbcbd22),
    ("register port", r"u_reg_core\.|u_reg_bridge\.|u_port_reset\.", 0x8c564b),
    ("cells added in layout", r"", 0xa0a0a0),
]
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# cell sizes
sizes = {}
for path in glob.glob(f"{platform}/lef/*.lef"):
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None

# placed components of the DEF
dbu_per_um = 1000
die = None
components = []
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
with open(def_path) as def_file:
    inside = False
    for line in def_file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu_per_um = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = db.Box(*numbers[:4])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = component.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), master, int(x), int(y), orient))

picture = db.Layout()
picture.dbu = 1.0 / dbu_per_um
top = picture.create_cell("floorplan")
unit_layers = [picture.layer(index + 1, 0) for index in range(len(units))]
sram_layer = picture.layer(50, 0)
wire_layer = picture.layer(60, 0)
text_layer = picture.layer(70, 0)
die_layer = picture.layer(80, 0)

# cells by unit, merged so that the view draws few shapes
# the derivative's top holds the block as u_xbar
patterns = [re.compile(rf"(?:u_xbar\.)?(?:{pattern})") for _, pattern, _ in units[:-1]]
regions = [db.Region() for _ in units]
srams = []
for name, master, x, y, orient in components:
    if physical.match(master) or master not in sizes:
        continue
    width, height = (round(size * dbu_per_um) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + width, y + height)
    if master.startswith("fakeram"):
        srams.append((name, box))
        continue
    index = next((i for i, pattern in enumerate(patterns) if pattern.match(name)), len(units) - 1)
    regions[index].insert(box)
for layer, region in zip(unit_layers, regions):
    top.shapes(layer).insert(region.merged())

# SRAMs, labelled by bank
text = db.TextGenerator.default_generator()
for name, box in srams:
    top.shapes(sram_layer).insert(box)
    bank = re.search(r"gen_bank\[(\d+)\]", name)
    label = text.text(f"bank {bank.group(1)}" if bank else "SRAM", picture.dbu, 3.0)
    bounds = label.bbox()
    label.move(box.center().x - bounds.center().x, box.center().y - bounds.center().y)
    top.shapes(text_layer).insert(label)
top.shapes(die_layer).insert(die)

# M6 and M7 wires of the GDS
layout = db.Layout()
layout.read(gds_path)
gds_top = layout.top_cell()
scale = db.ICplxTrans(layout.dbu / picture.dbu)
for number in (60, 70):
    index = layout.find_layer(number, 0)
    if index is not None:
        top.shapes(wire_layer).insert(db.Region(gds_top.begin_shapes_rec(index)).transformed(scale))

# legend in rows under the die
swatch = round(3.0 * dbu_per_um)
gap = round(2.0 * dbu_per_um)
row_height = round(5.5 * dbu_per_um)
x = die.left
y = die.bottom - gap - swatch
for index, (label, _, _) in enumerate(units):
    words = text.text(label, picture.dbu, 3.2)
    extent = swatch + gap // 2 + words.bbox().width() + 2 * gap
    if x + extent > die.right:
        x = die.left
        y -= row_height
    top.shapes(unit_layers[index]).insert(db.Box(x, y, x + swatch, y + swatch))
    words.move(x + swatch + gap // 2 - words.bbox().left, y - words.bbox().bottom)
    top.shapes(text_layer).insert(words)
    x += extent

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()


def add_layer(layer_number, fill, frame, stipple, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer_number}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = stipple
    node.width = width
    view.insert_layer(view.end_layers(), node)


# drawn in list order, so the wires go first and the labels last
add_layer(60, 0xe6e6e6, 0xe6e6e6, 0)
for index, (_, _, colour) in enumerate(units):
    add_layer(index + 1, colour, colour, 0)
add_layer(50, 0xffffff, 0x303030, 1, 2)
add_layer(80, 0xffffff, 0x303030, 1, 1)
add_layer(70, 0x202020, 0x202020, 0)

view.max_hier()
box = top.bbox().enlarged(round(2.0 * dbu_per_um))
height_px = round(width_px * box.height() / box.width())
view.save_image_with_options(png_path, width_px, height_px, 0, 2, 0, box.to_dtype(picture.dbu), False)
print(f"picture: wrote {png_path}, {width_px} x {height_px} px, {len(srams)} SRAMs")
