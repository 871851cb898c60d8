# Layout picture

import pya

colors = {
    "die": 0x000000,
    "macro": 0x2f4f4f,
    "logic": 0xc8c8c8,
    "buffer": 0x2ca02c,
    "flop": 0x1f77b4,
    "slice": 0xd62728,
    "gate": 0xff7f0e,
}

# Draw one box a cell, in a layer per group
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {group: layout.layer(index, 0) for index, group in enumerate(colors)}
with open(boxes) as source:
    for line in source:
        group, name, x0, y0, x1, y1 = line.split()
        shapes = top.shapes(layers[group])
        box = pya.Box(int(x0), int(y0), int(x1), int(y1))
        if group == "die":
            shapes.insert(pya.Path([pya.Point(box.left, box.bottom), pya.Point(box.right, box.bottom),
                                    pya.Point(box.right, box.top), pya.Point(box.left, box.top),
                                    pya.Point(box.left, box.bottom)], 200))
        else:
            shapes.insert(box)

# Show the groups in solid colours on white
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"
for number, group in enumerate(colors):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.fill_color = colors[group]
    properties.frame_color = colors[group]
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, 1200, 620)
print(f"Picture: {out}")
