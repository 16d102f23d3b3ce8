# Picture of the routed layout, 800 pixels wide
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
build = os.environ["FLOW_BUILD"]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.path.join(build, "final.gds"), True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))

# Routing layers and straps only
# Device layers and the Metal1 rails turn the cell rows into one field at this scale.
metal = {(10, 0), (30, 0), (50, 0), (67, 0), (126, 0)}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    properties.visible = (properties.source_layer, properties.source_datatype) in metal
    view.set_layer_properties(layers, properties)
    layers.next()

view.max_hier()
box = view.cellview(0).cell.dbbox()
view.zoom_box(box)
width = 800
height = round(width * box.height() / box.width())
view.save_image(os.path.join(build, "layout.png"), width, height)
print(f"layout.png: {width} x {height}")
