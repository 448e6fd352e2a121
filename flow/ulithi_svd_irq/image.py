# ------------------------------------------------------------------------------
# image.py
# Picture of the 1.1 ECO's cells beside the 1.0 cells
# ------------------------------------------------------------------------------

# Run as klayout -zz -rd before=DEF -rd after=DEF -rd image=PNG -rd lefs="LEF ..." -r image.py

import re
import sys

import pya

WIDTH_PX = 1200
MARGIN_UM = 4.0
OVERSAMPLING = 2
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)


def fail(message):
    print(f"ERROR {message}")
    sys.exit(1)


def read_def(path):
    """Placed components and pin boxes of a DEF, in its units."""
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    start, end = text.find("\nCOMPONENTS"), text.find("END COMPONENTS")
    if not units or start < 0 or end < 0:
        fail(f"{path} has no units or no components")
    cells = {name: (master, int(x), int(y), orient)
             for name, master, x, y, orient in COMPONENT.findall(text[start:end])}
    pins = {}
    start, end = text.find("\nPINS"), text.find("END PINS")
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = block.split()[0]
        layer = re.search(r"LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        if layer and place:
            x, y = int(place.group(1)), int(place.group(2))
            pins[name] = (x + int(layer.group(1)), y + int(layer.group(2)),
                          x + int(layer.group(3)), y + int(layer.group(4)))
    return int(units.group(1)), cells, pins


sizes = {}
for path in lefs.split():
    with open(path) as stream:
        text = stream.read()
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))

dbu, old_cells, old_pins = read_def(before)
dbu_after, new_cells, new_pins = read_def(after)
if dbu != dbu_after:
    fail("the two DEF files have different units")

# The cells that the ECO added or moved, and the new pins
added = [name for name in new_cells
         if not PHYSICAL_CELL.match(new_cells[name][0])
         and (name not in old_cells or old_cells[name][1:3] != new_cells[name][1:3])]
moved = [name for name in added if name in old_cells]
added_pins = [name for name in new_pins if name not in old_pins]
if not added:
    fail("the ECO added no cell")

layout = pya.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("eco")
kept_layer = layout.layer(pya.LayerInfo("kept"))
added_layer = layout.layer(pya.LayerInfo("added"))
pin_layer = layout.layer(pya.LayerInfo("pin"))


def cell_box(name):
    master, x, y, orient = new_cells[name]
    if master not in sizes:
        fail(f"no abstract gives the size of {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x / dbu, y / dbu, x / dbu + width, y / dbu + height)


# The picture covers the new logic and pins with a margin. Hold buffers of
# the ECO elsewhere are drawn where they fall inside it.
region = pya.DBox()
for name in added:
    if not name.startswith("hold"):
        region += cell_box(name)
for name in added_pins:
    region += pya.DBox(*[value / dbu for value in new_pins[name]])
region = region.enlarged(MARGIN_UM, MARGIN_UM)

for name, (master, x, y, orient) in new_cells.items():
    if PHYSICAL_CELL.match(master) or master not in sizes:
        continue
    box = cell_box(name)
    if box.overlaps(region):
        top.shapes(added_layer if name in added else kept_layer).insert(box)
for name, pin in new_pins.items():
    box = pya.DBox(*[value / dbu for value in pin])
    if box.overlaps(region):
        top.shapes(pin_layer if name in added_pins else kept_layer).insert(box.enlarged(0.2, 0.2))

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for index, fill, frame in ((kept_layer, 0x3a9ad9, 0x1c4f73),
                           (added_layer, 0xe0403a, 0xffffff),
                           (pin_layer, 0xf2d64b, 0xf2d64b)):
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

height = int(round(region.height() * WIDTH_PX / region.width()))
view.resize(WIDTH_PX, height)
view.zoom_box(region)
view.save_image_with_options(image, WIDTH_PX, height, 1, OVERSAMPLING, 0, region, False)
print(f"image: {image}, {WIDTH_PX} x {height} px, {region.width():.1f} x {region.height():.1f} um at "
      f"({region.left:.1f}, {region.bottom:.1f}), {len(added)} cells added, {len(moved)} moved, "
      f"pins added: {' '.join(added_pins)}")
