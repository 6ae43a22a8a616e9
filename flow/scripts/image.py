# -----------------------------------------------------------------------------
# image.py  Layout picture of a DEF, drawn by KLayout
# -----------------------------------------------------------------------------
import os

import pya

# Instances are drawn as frames, macros by their M4 obstruction, the grid
# by its M5 and M6 straps.
colours = {"M4": 0xb0b0b0, "M5": 0xd08030, "M6": 0x30a050, "M7": 0x3060c0, "OUTLINE": 0x000000}

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEFS"].split()
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("inst-color", "#8898c0")
view.set_config("min-inst-label-size", "100000")
view.min_hier_levels = 0
view.max_hier_levels = 1

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split()[0]
    properties.visible = name in colours
    if properties.visible:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 2 if name == "M4" else 1
    view.set_layer_properties(layer, properties)
    layer.next()

# The picture takes the outline's proportions, 1200 pixels wide. BOX, in um
# as "x0 y0 x1 y1", draws that part of the layout alone.
width = 1200
if "BOX" in os.environ:
    x0, y0, x1, y1 = (float(value) for value in os.environ["BOX"].split())
    box = pya.DBox(x0, y0, x1, y1)
    height = int(width * box.height() / box.width())
    view.zoom_box(box)
else:
    view.zoom_fit()
    outline = view.active_cellview().cell.bbox()
    height = int(width * outline.height() / outline.width()) + 60
view.save_image(os.environ["PNG"], width, height)
