import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=640)
arguments = parser.parse_args()

platform = os.path.expandvars("$FLOW_HOME/platforms/asap7/lef")
lefs = [f"{platform}/asap7_tech_1x_201209.lef"] + sorted(glob.glob(f"{platform}/asap7sc7p5t_*.lef")) + sorted(glob.glob(f"{platform}/fakeram*.lef"))
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs + arguments.lef
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (1/0)"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.load_layout(arguments.def_file, options, True)
view.max_hier()
view.add_missing_layers()

# cell outlines and macro obstructions only: wires would hide the placement
for layer in view.each_layer():
    source = layer.source
    shown = "OUTLINE" in source or source.startswith("1/0") or "BLOCKAGE" in source.upper()
    layer.visible = shown
    layer.frame_color = 0x6a8fc8
    layer.fill_color = 0x3060a0
    layer.transparent = True
view.zoom_fit()
height = int(arguments.width * view.box().height() / max(view.box().width(), 1e-9))
view.save_image(arguments.png, arguments.width, height)
