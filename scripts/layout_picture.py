# ============================================================================
# layout_picture.py  PNG of a placed or routed database
# ============================================================================
#
# Run with: klayout -zz -r scripts/layout_picture.py -rd def_file=FILE.def -rd png=FILE.png
# The DEF is written by OpenROAD from the database; the LEF views come from the kit.
# With -rd show=M2,M3,... only those layers are drawn: on a routed block the
# M8 and M9 mesh and the fill would hide everything below them. With
# -rd marks=FILE, each line of FILE (x0 y0 x1 y1 in um) is drawn as a filled
# red box on top, to show the cells of an ECO.

import glob
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, name + ".lef") for name in ("fakeram_256x64", "fakeram7_128x64", "fakeram7_256x32")]

# DEF with LEF views
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)

# View
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).set_cell(layout.top_cell().cell_index())
view.max_hier()
view.add_missing_layers()
shown = [name for name in globals().get("show", "").split(",") if name]
if shown:
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        node.visible = node.source_name in shown
        layers.next()
    if not any(layout.get_info(index).name in shown for index in layout.layer_indexes()):
        raise RuntimeError("none of the layers %s is in the layout" % shown)
# Marked cells
marks = globals().get("marks", "")
if marks:
    shown_layout = view.cellview(index).layout()
    top = shown_layout.top_cell()
    mark_layer = shown_layout.layer(pya.LayerInfo(1000, 0, "marks"))
    count = 0
    with open(marks) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                continue
            x0, y0, x1, y1 = (float(field) for field in fields)
            top.shapes(mark_layer).insert(pya.DBox(x0, y0, x1, y1))
            count += 1
    if not count:
        raise RuntimeError("no box in %s" % marks)
    properties = pya.LayerPropertiesNode()
    properties.source = "1000/0@%d" % (index + 1)
    properties.fill_color = 0xe00000
    properties.frame_color = 0xe00000
    properties.dither_pattern = 0
    properties.visible = True
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(png, 900, 620)
