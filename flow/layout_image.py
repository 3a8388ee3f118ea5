import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# LAYERS
# Only M2 to M6 and the cell outlines are shown. M1, the implants and the
# wells cover the whole core and hide the wires. A caller may name other
# layers (-rd layers="30 40 ..."): at the top the outlines and M2 rails
# cover the die at this scale.
shown = {20, 30, 40, 50, 60, 100}
if "layers" in globals():
    shown = {int(number) for number in layers.split()}  # noqa: F821 - set by klayout -rd

view = pya.LayoutView()
view.load_layout(gds, True)  # noqa: F821 - set by klayout -rd
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
for layer in view.each_layer():
    layer.visible = layer.source_layer in shown and layer.source_datatype in (0, 251)
view.max_hier()
view.zoom_fit()

# The longer side gets 2300 pixels, the other its share.
box = view.active_cellview().layout().top_cell().dbbox()
scale = 2300 / max(box.width(), box.height())
view.save_image(png, round(box.width() * scale), round(box.height() * scale))  # noqa: F821
