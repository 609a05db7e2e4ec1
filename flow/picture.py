# ============================================================================
# picture.py : layout picture with cells coloured by unit
# ============================================================================
# klayout -zz -r flow/picture.py -rd boxes=FILE.txt -rd png=FILE.png

import pya

colours = {
    "die":     "#000000",
    "sram":    "#7f7f7f",
    "enqueue": "#1f77b4",
    "matcher": "#d62728",
    "arbiter": "#2ca02c",
    "sched":   "#9467bd",
    "ahb":     "#ff7f0e",
    "other":   "#bcbd22",
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("gauley_sch")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colours, 1)}

with open(boxes) as source:
    for line in source:
        kind, *corners = line.split()
        box = pya.DBox(*map(float, corners))
        if kind == "die":
            top.shapes(layers[kind]).insert(pya.DPath([box.p1, pya.DPoint(box.right, box.bottom), box.p2,
                                                       pya.DPoint(box.left, box.top), box.p1], 0.5))
        else:
            top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
cellview = view.cellview(index)
cellview.layout().assign(layout)
cellview.cell = cellview.layout().top_cell()
view.add_missing_layers()
for node in view.each_layer():
    kind = list(colours)[node.source_layer - 1]
    node.fill_color = node.frame_color = int(colours[kind][1:], 16)
    node.dither_pattern = 0
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 620)
