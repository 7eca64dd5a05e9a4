# Layout picture for the README: the final GDS up to M7, 800 px wide (klayout -zz -r)
import os

import klayout.db as db
import klayout.lay as lay

flow_dir = os.environ.get("FLOW_DIR", "build/flow")
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

view = lay.LayoutView()
view.load_layout(os.path.join(flow_dir, "final.gds"), True)
view.load_layer_props(os.path.join(platform_dir, "KLayout", "asap7.lyp"))
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()

view.set_config("ghost-cells-visible", "false")

# Routing on M2 to M7, one colour a layer; the supply mesh on M8 and M9 would hide the rest.
colours = {20: 0x3060ff, 30: 0x20c040, 40: 0xe03030, 50: 0xe0c020, 60: 0xb040e0, 70: 0x20d0d0}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = node.source_layer in colours and node.source_datatype == 0
    if node.visible:
        node.fill_color = colours[node.source_layer]
        node.frame_color = colours[node.source_layer]
        node.dither_pattern = 1
        node.transparent = False
    layers.next()

view.zoom_fit()
box = view.cellview(0).layout().top_cell().dbbox()
width = 800
height = int(round(width * box.height() / box.width()))
view.save_image(os.path.join(flow_dir, "layout.png"), width, height)
