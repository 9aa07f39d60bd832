"""Draws a placed database as a small PNG: macros grey, standard cells coloured by the unit they belong to."""

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png = sys.argv[1], sys.argv[2]

palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22, 0x393b79,
           0xad494a, 0x637939, 0x7b4173, 0x31a354, 0xfdae6b, 0x636363, 0x9edae5, 0xc49c94, 0xf7b6d2, 0xdbdb8d,
           0x98df8a, 0xff9896, 0x6b6ecf, 0x843c39]
layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("picture")
layers = {}
units = []


def layer_of(name):
    if name not in layers:
        layers[name] = len(layers) + 1
    return layout.layer(layers[name], 0)


with open(boxes_file) as lines:
    for line in lines:
        kind, unit, *numbers = line.split()
        x1, y1, x2, y2 = (round(float(value) / layout.dbu) for value in numbers)
        if kind == "die":
            name = "die"
        elif kind == "macro":
            name = "macro"
        else:
            # bank units share one colour per bank index, whatever their sub-unit
            name = unit.split(".")[0].replace("[", "_").replace("]", "")
            if name not in units:
                units.append(name)
        top.shapes(layer_of(name)).insert(db.Box(x1, y1, x2, y2))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, index in layers.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{index}/0"
    if name == "die":
        props.fill_color, props.frame_color, props.dither_pattern = 0xffffff, 0x000000, 1
    elif name == "macro":
        props.fill_color, props.frame_color, props.dither_pattern = 0xb0b0b0, 0x505050, 0
    else:
        colour = palette[units.index(name) % len(palette)]
        props.fill_color, props.frame_color, props.dither_pattern = colour, colour, 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 620)
print("colours:", ", ".join(f"{name} {palette[index % len(palette)]:06x}" for index, name in enumerate(units)))
