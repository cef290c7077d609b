# Picture of the spare groups
#
# Run as: klayout -zz -rd in_boxes=FILE -rd out_png=FILE -r spare_image.py

import os

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
KINDS = (("core", 1, 0xf2f2f2), ("macro", 2, 0x2e8b57), ("spare", 3, 0xd62728), ("partial", 4, 0xff9f1c),
         ("used", 5, 0x1f3fbf))
layers = {kind: layout.layer(number, 0) for kind, number, _ in KINDS}

# Draw each outline, the groups grown by 2 um and the used spares by 1 um so that they show.
# Full groups are red, groups with spares in use orange and the used spares blue.
with open(os.path.abspath(in_boxes)) as handle:  # noqa: F821, set by -rd
    for line in handle:
        kind, *values = line.split()
        x0, y0, x1, y1 = (int(value) for value in values)
        if kind in ("spare", "partial", "used"):
            grow = 1000 if kind == "used" else 2000
            top.shapes(layers[kind]).insert(pya.Box(x0 - grow, y0 - grow, x1 + grow, y1 + grow))
        else:
            top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for kind, number, color in KINDS:
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@1" % number
    props.fill_color = color
    props.frame_color = 0x404040 if kind == "core" else color
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(pya.DBox(0, 0, 99.36, 384.48))
view.save_image(os.path.abspath(out_png), 500, 1900)  # noqa: F821
print("spare_image: wrote " + out_png)  # noqa: F821
