# Picture of TopMetal2 over the corner of a placed partition in a filled top stream
#
# klayout -zz -r scripts/topmetal2_picture.py -rd gds=TOP.gds -rd out=PNG [-rd window=X1,Y1,X2,Y2]
# Draws the top's TopMetal2 supply straps (drawing), the TopMetal2 fill (the partition's and
# the top's) and the TopMetal1 below them, inside the window in um.

import sys

import pya

settings = globals()
gds = settings.get("gds")
out = settings.get("out")
if not gds or not out:
    print("topmetal2 picture: error: give -rd gds=LAYOUT and -rd out=PNG")
    sys.exit(1)
window = [float(value) for value in settings.get("window", "150,0,650,300").split(",")]
if len(window) != 4:
    print("topmetal2 picture: error: window is X1,Y1,X2,Y2 in um")
    sys.exit(1)

view = pya.LayoutView()
view.load_layout(gds, False)
layout = view.cellview(0).layout()
missing = [f"{number}/{datatype}" for number, datatype in ((134, 0), (134, 22), (126, 0))
           if layout.find_layer(number, datatype) is None]
if missing:
    print("topmetal2 picture: error: no shapes on " + " ".join(missing))
    sys.exit(1)

view.clear_layers()
styles = [
    ("TopMetal1", 126, 0, 0xb0b0b0),
    ("TopMetal2 straps", 134, 0, 0x1f5fbf),
    ("TopMetal2 fill", 134, 22, 0xe07b00),
]
for name, number, datatype, color in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/{datatype}@1"
    node.name = name
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_box(pya.DBox(*window))
view.save_image(out, 1600, 960)
print(f"topmetal2 picture: wrote {out}, window {window} um")
