# ------------------------------------------------------------------------------
# image.py
# Floorplan picture of the merged top layout
# ------------------------------------------------------------------------------

# Run as klayout -zz -rd gds=GDS -rd image=PNG -rd lefs="LEF ..." -r image.py,
# with -rd marks=DEF to mark the spare and revision tie cells that the DEF
# places (their sizes come from the abstracts in lefs), and -rd used=LIST to
# mark apart the spares that an ECO pin list names

import re
import sys

import pya

WIDTH_PX = int(width) if "width" in globals() else 1200
MARGIN_PX = 6
OVERSAMPLING = 2
OUTLINE = pya.LayerInfo(235, 0)
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def fail(message):
    print(f"ERROR {message}")
    sys.exit(1)


layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# Macro sizes from their abstracts
sizes = {}
for path in lefs.split():
    with open(path) as stream:
        text = stream.read()
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
        # The box is drawn from the cell's origin, which is the macro's corner
        # only while ORIGIN is zero
        if origin and (float(origin.group(1)) or float(origin.group(2))):
            fail(f"{path}: {name} has an ORIGIN off zero")
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))

# Drawing layers
die_layer = layout.layer(pya.LayerInfo("die"))
block_layer = layout.layer(pya.LayerInfo("block"))
macro_layer = layout.layer(pya.LayerInfo("macro"))
logic_layer = layout.layer(pya.LayerInfo("logic"))
outline_layer = layout.find_layer(OUTLINE)
if outline_layer is None:
    fail(f"{gds} has no die outline on {OUTLINE}")

# Die and block outlines, cell extents, and the register files, which are
# empty in the GDS and are drawn at their abstract's size
macros = 0
logic_cells = 0
for cell in layout.each_cell():
    outline = cell.shapes(outline_layer)
    if cell.cell_index() == top.cell_index():
        if outline.is_empty():
            fail(f"{cell.name} has no die outline")
        cell.shapes(die_layer).insert(outline)
    elif not outline.is_empty():
        cell.shapes(block_layer).insert(outline)
    elif cell.is_empty():
        if cell.name not in sizes:
            fail(f"no abstract gives the size of the empty cell {cell.name}")
        width, height = sizes[cell.name]
        cell.shapes(macro_layer).insert(pya.DBox(0, 0, width, height))
        macros += 1
    elif cell.child_cells() == 0 and not cell.name.startswith("VIA") and not PHYSICAL_CELL.match(cell.name):
        cell.shapes(logic_layer).insert(cell.bbox())
        logic_cells += 1

# Spare and revision tie cells, each drawn 1 um larger all round so that a
# cluster shows at the picture's scale
MARKED = re.compile(r"^(spare_|.*u_metal_revision)")
mark_layer = layout.layer(pya.LayerInfo("mark"))
used_layer = layout.layer(pya.LayerInfo("used"))
marked = 0
used_cells = set()
if "used" in globals():
    with open(used) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 4 and not line.startswith("#") and fields[1].startswith("spare_"):
                used_cells.add(fields[1])
    if not used_cells:
        fail(f"{used} names no spare cell")
used_marked = 0
if "marks" in globals():
    with open(marks) as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\b.*?^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        fail(f"{marks} has no units or components")
    scale_def = float(units.group(1))
    placed_cell = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             re.M | re.S)
    for component in section.group(0).split(";"):
        found = placed_cell.match(component)
        if not found or not MARKED.match(found.group(1).replace("\\", "")):
            continue
        name, master, x, y, orient = found.groups()
        if master not in sizes:
            fail(f"no abstract gives the size of {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / scale_def, int(y) / scale_def
        if name in used_cells:
            top.shapes(used_layer).insert(pya.DBox(x0 - 2, y0 - 2, x0 + width + 2, y0 + height + 2))
            used_marked += 1
        else:
            top.shapes(mark_layer).insert(pya.DBox(x0 - 1, y0 - 1, x0 + width + 1, y0 + height + 1))
        marked += 1
    if marked == 0:
        fail(f"{marks} places no spare or revision tie cell")
    if used_marked != len(used_cells):
        fail(f"{marks} places {used_marked} of the {len(used_cells)} spares that {used} names")

if macros == 0:
    fail(f"{gds} has no empty macro cells to draw")
if logic_cells == 0:
    fail(f"{gds} has no standard cells")

# Only the drawing layers are shown. Supply straps, fill and decap cells
# would cover the floorplan at this scale.
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

styles = [
    (die_layer,     0x000000, 0x8a949e),
    (block_layer,   0x1c232b, 0xd8dee4),
    (logic_layer,   0x3a9ad9, 0x3a9ad9),
    (macro_layer,   0xe8912d, 0x5c3208),
    (mark_layer,    0xff2e6e, 0xff2e6e),
    (used_layer,    0xffe14d, 0xffe14d),
]
for index, fill, frame in styles:
    props = pya.LayerPropertiesNode()
    props.source_layer_index = index
    props.source_cellview = 0
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

box = top.dbbox_per_layer(die_layer)
scale = (WIDTH_PX - 2 * MARGIN_PX) / box.width()
height = int(round(box.height() * scale)) + 2 * MARGIN_PX
frame = box.enlarged(MARGIN_PX / scale, MARGIN_PX / scale)
view.resize(WIDTH_PX, height)
view.zoom_box(frame)
view.save_image_with_options(image, WIDTH_PX, height, 1, OVERSAMPLING, 0, frame, False)

# Placed register files and blocks, for the log
placed = {"macro": 0, "block": 0}
for name, index in (("macro", macro_layer), ("block", block_layer)):
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        placed[name] += 1
        shapes.next()
print(f"image: {image}, {WIDTH_PX} x {height} px, die {box.width():.3f} x {box.height():.3f} um, "
      f"{placed['block']} blocks, {placed['macro']} register files, {logic_cells} logic cell types"
      + (f", {marked} spare and revision tie cells marked" if marked else "")
      + (f", {used_marked} of them used by the ECO" if used_cells else ""))
