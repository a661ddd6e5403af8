"""Small PNG of a placed or routed block, for the run records and the README.

Usage: klayout -zz -r flow/common/layout_picture.py -rd def=BLOCK.def -rd out=PICTURE.png
       [-rd lefs="a.lef b.lef"] [-rd width=800] [-rd layers="OUTLINE M2 M3"]
"""
import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
lef_files = [
    os.path.join(platform, "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "fakeram_256x128.lef"),
    os.path.join(platform, "fakeregfile_128x64.lef"),
]
lef_files += [name for name in globals().get("lefs", "").split() if name]

options = db.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(globals()["def"], options, True)
view.max_hier()

# Only the named layers, so that the grid's straps do not hide the cells and signal wires
shown = globals().get("layers", "").split()
if shown:
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        name = properties.source_name or properties.source.split("@")[0].split(" ")[0]
        properties.visible = name.split(".")[0] in shown and "." not in name
        # cell outlines as frames, which would otherwise cover the wires
        if name == "OUTLINE":
            properties.dither_pattern = 1
        iterator.next()

width = int(globals().get("width", "800"))
box = view.active_cellview().cell.dbbox()
height = max(60, int(width * box.height() / max(box.width(), 1e-9)))
view.zoom_box(box)
view.save_image(globals()["out"], width, height)
