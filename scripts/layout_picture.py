import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from gds_boundary import outline, read_die

source, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# top-level units
units = {
    "coherent_ingress": 0x1F77B4,
    "dma_ingress": 0x17BECF,
    "xbar": 0xD62728,
    "coalescer": 0xFF7F0E,
    "filter_bank0": 0x2CA02C,
    "filter_bank1": 0x9467BD,
    "run_builder": 0x8C564B,
    "ring_writer": 0xE377C2,
    "drain": 0x000080,
    "csr": 0xBCBD22,
    "regring": 0x6B8E23,
}

# cell sizes
sizes = {}
lefs = [f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "R", "SL")]
for name in lefs + ["fakeregfile_128x64.lef", "fakeram_256x128.lef"]:
    with open(os.path.join(platform, "lef", name)) as lef:
        macro = re.compile(r"^MACRO (\S+)$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", re.M | re.S)
        for master, cell_width, cell_height in macro.findall(lef.read()):
            sizes[master] = (float(cell_width), float(cell_height))

# placed instances
design, dbu_per_um, die = read_die(source)
with open(source) as handle:
    text = handle.read()
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
placed = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", re.M)
macros = []
cells = {}
for name, master, x, y in placed.findall(components):
    if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    cell_width, cell_height = sizes[master]
    left, bottom = int(x) / dbu_per_um, int(y) / dbu_per_um
    box = db.DBox(left, bottom, left + cell_width, bottom + cell_height)
    if master.startswith("fake"):
        macros.append(box)
    else:
        unit = name.split(".")[0]
        cells.setdefault(unit if unit in units else None, []).append(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(design)
view.show_layout(layout, False)


def add_layer(number, color, filled=True, frame=None):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = color
    properties.frame_color = color if frame is None else frame
    properties.dither_pattern = 0 if filled else 1
    properties.width = 1 if filled else 2
    view.insert_layer(view.end_layers(), properties)
    return top.shapes(layout.layer(number, 0))


# Only registers and clock gates keep their unit's name through flat synthesis. Logic, buffers,
# the clock tree and the reset synchronizers are drawn in light gray.
legend = [(unit, color, cells.get(unit, [])) for unit, color in units.items()]
legend += [("macros", 0x404040, macros), ("other cells", 0xD4D4D4, cells.get(None, []))]

# a white frame parts the macros that abut
for number in reversed(range(len(legend))):
    label, color, boxes = legend[number]
    shapes = add_layer(10 + number, color, frame=0xFFFFFF if label == "macros" else None)
    for box in boxes:
        shapes.insert(box)

corners = [db.DPoint(x / dbu_per_um, y / dbu_per_um) for x, y in outline(die)]
add_layer(1, 0x000000, filled=False).insert(db.DPolygon(corners))

# legend in the notch
notch_x, notch_y = corners[3].x, corners[3].y
die_width, die_height = corners[1].x, corners[4].y
rows = (len(legend) + 1) // 2
pitch = min(6.5, (die_height - notch_y - 8.0) / rows)
font = db.TextGenerator.default_generator()
labels = add_layer(2, 0x000000)
for index, (label, color, boxes) in enumerate(legend):
    column, row = divmod(index, rows)
    x = notch_x + 6.0 + column * (die_width - notch_x - 8.0) / 2
    y = die_height - 4.0 - (row + 1) * pitch
    top.shapes(layout.layer(10 + index, 0)).insert(db.DBox(x, y, x + 0.6 * pitch, y + 0.6 * pitch))
    glyphs = font.text(label, layout.dbu, 0.5 * pitch / font.dheight())
    labels.insert(glyphs.moved(db.DVector(x + pitch, y).to_itype(layout.dbu)))

view.select_cell(top.cell_index(), 0)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
view.save_image_with_options(picture, width, round(width * box.height() / box.width()), oversampling=2)
print(f"{picture}: {source}, {sum(len(boxes) for label, color, boxes in legend)} instances drawn")
