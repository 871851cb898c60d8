# Layout picture

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()

# Show the cells and macros, not the wiring and grid above them
import re
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    if re.match(r"^(M[2-9]|V[0-9]|Pad)", layer.source_name or layer.name or ""):
        layer.visible = False
    iterator.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, 1200, 620)
print(f"Picture: {out}")
