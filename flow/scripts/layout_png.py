# Picture of a GDS with the kit's layer colours
#
#   klayout -zz -rd gds=FILE -rd png=FILE -rd width=PIXELS [-rd top=LEVEL] -r layout_png.py
#
# Runs inside KLayout, which sets gds, png and width.
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
view = pya.LayoutView()
view.load_layout(gds, True)  # noqa: F821 - set by klayout -rd
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()

# Metal drawing layers only; the wells and implants would cover the picture.
# Layer names read "19   / 0     M1 drawing".
# -rd top=7 leaves out the grid's M8 and M9, which cover a top level.
highest = int(globals().get("top", 9))
metals = {"M%d" % level for level in range(1, highest + 1)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    words = properties.name.split()
    properties.visible = len(words) >= 2 and words[-2] in metals and words[-1] == "drawing"
    layer.next()
view.zoom_fit()
box = view.active_cellview().cell.bbox()
pixels = int(width)  # noqa: F821
height = max(1, int(pixels * box.height() / box.width()))
view.save_image(png, pixels, height)  # noqa: F821
