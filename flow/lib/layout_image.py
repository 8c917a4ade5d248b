import os

import klayout.db as db
import klayout.lay as lay

build = os.environ["FLOW_BUILD"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

with open(os.path.join(build, "final.lefs")) as file:
    lefs = file.read().split()

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")

view = lay.LayoutView()
view.load_layout(os.path.join(build, "final.def"), options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(os.environ["FLOW_REPORTS"], "layout.png"), 600, 547)
