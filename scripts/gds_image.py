# =============================================================================
# gds_image.py : PNG picture of a GDS, drawn by KLayout
# =============================================================================
# klayout -zz -rd gds=IN.gds -rd lyp=LAYERS.lyp -rd png=OUT.png -rd width=N -r scripts/gds_image.py

import pya

# Routing layers only: the M8 and M9 mesh and the fill would hide the rest
shown = {"M2 drawing", "M3 drawing", "M4 drawing", "M5 drawing", "M6 drawing", "M7 drawing", "Boundary"}

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.name.split("  ")[-1].strip() if properties.name else ""
    properties.visible = any(name.endswith(wanted) for wanted in shown)
    view.set_layer_properties(layer, properties)
    layer.next()

top = view.cellview(0).layout().top_cell()
box = top.dbbox()
view.zoom_box(box)
size = int(width)
view.save_image(png, size, int(size * box.height() / box.width()))
