# Routed layout picture

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()

# Colour the routing layers M2 to M7 and their vias, hide the rest and the M8 grid
colours = {20: 0x3050ff, 30: 0x20b020, 40: 0xe08000, 50: 0xd02090, 60: 0x00a0c0, 70: 0x806000,
           235: 0x000000}
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    number = layer.source_layer
    if number in colours and layer.source_datatype == 0:
        layer.fill_color = colours[number]
        layer.frame_color = colours[number]
        layer.dither_pattern = 0 if number < 235 else 1
        layer.visible = True
    else:
        layer.visible = False
    view.set_layer_properties(iterator, layer)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, 1600, 820)
print(f"Picture: {out}")
