# ============================================================================
# layout_picture.py  PNG of a placed or routed database
# ============================================================================
#
# Run with: klayout -zz -r scripts/layout_picture.py -rd def_file=FILE.def -rd png=FILE.png
# The DEF is written by OpenROAD from the database; the LEF views come from the kit.
# With -rd show=M2,M3,... only those layers are drawn: on a routed block the
# M8 and M9 mesh and the fill would hide everything below them.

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
view.zoom_fit()
view.save_image(png, 900, 620)
