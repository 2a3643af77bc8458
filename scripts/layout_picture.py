# ============================================================================
# layout_picture.py: PNG of a placed or routed DEF
# ============================================================================
# Usage: $PYTHON_EXE scripts/layout_picture.py DEF PNG [LEF ...]

import os
import sys

import klayout.db as db
import klayout.lay as lay

definition = sys.argv[1]
picture = sys.argv[2]
lefs = sys.argv[3:]

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Technology and views
options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
                                   os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
                                   os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
                                   os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
                                   os.path.join(platform, "lef", "fakeregfile_64x64.lef"),
                                   os.path.join(platform, "lef", "fakeregfile_128x64.lef")] + lefs

# Render
view = lay.LayoutView()
view.load_layout(definition, options, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 900)
