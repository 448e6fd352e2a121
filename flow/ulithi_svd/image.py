# ------------------------------------------------------------------------------
# image.py
# Picture of the merged top layout
# ------------------------------------------------------------------------------

# Run as klayout -zz -rd gds=GDS -rd image=PNG -rd layers=LYP -r image.py

import pya

WIDTH_PX = 1000

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layers)
view.max_hier()

# Drawn metal from M2 to M7, each in a colour of its own, on black. The M8
# and M9 mesh would cover the rest, and cell layers merge into grey at this
# scale.
colours = {"M2": 0x4060ff, "M3": 0x30b030, "M4": 0xd03030, "M5": 0xd0b020, "M6": 0xb040d0, "M7": 0x20c0c0}
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    words = props.name.split()
    metal = words[-2] if len(words) >= 2 and words[-1] == "drawing" else ""
    props.visible = metal in colours
    if props.visible:
        props.fill_color = colours[metal]
        props.frame_color = colours[metal]
        props.dither_pattern = 0
    view.set_layer_properties(iterator, props)
    iterator.next()

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

box = view.cellview(0).layout().top_cell().dbbox()
height = int(round(WIDTH_PX * box.height() / box.width()))
view.resize(WIDTH_PX, height)
view.zoom_box(box)
view.save_image(image, WIDTH_PX, height)
print(f"image: {image}, {WIDTH_PX} x {height} px")
