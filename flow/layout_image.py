# ============================================================================
# layout_image.py
# Small PNG of the finished layout
# ============================================================================
#
# klayout -zz -r flow/layout_image.py -rd gds=IN.gds -rd png=OUT.png
#   [-rd width=900] [-rd lyp=LAYER_PROPERTIES]

import pya

gds = globals()["gds"]
png = globals()["png"]
width = int(globals().get("width", "900"))
lyp = globals().get("lyp", "")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
if lyp:
    view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()

box = view.box()
height = int(round(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"layout_image: {png}, {width} x {height}")
