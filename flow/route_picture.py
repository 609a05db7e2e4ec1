# ============================================================================
# route_picture.py : picture of the routed layout from the GDS
# ============================================================================
# klayout -zz -r flow/route_picture.py -rd gds=FILE.gds -rd png=FILE.png

import pya

# ASAP7 GDS numbers of the routing and supply layers. Cell outlines are left
# out, because at this size they would cover the wiring.
metals = [
    ("M2", 20, "#4f81bd"),
    ("M3", 30, "#c0504d"),
    ("M4", 40, "#9bbb59"),
    ("M5", 50, "#8064a2"),
    ("M6", 60, "#f79646"),
    ("M7", 70, "#4bacc6"),
    ("M8", 80, "#7f7f7f"),
    ("M9", 90, "#404040"),
]

view = pya.LayoutView()
view.load_layout(gds, False)
view.clear_layers()
for name, number, colour in metals:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1800, 1220)
print(f"route_picture: {png} written")
