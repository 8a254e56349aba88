# ----------------------------------------------------------------------
# layout_image.py  PNG of a placed DEF
# ----------------------------------------------------------------------

# klayout -zz -r layout_image.py -rd def_file=FILE -rd lefs="LEF ..." -rd png=FILE
#   [-rd size="WIDTH HEIGHT"] [-rd routed=1]

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
# LEF geometry rather than empty cells waiting for the FOREIGN GDS
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")

# Cell outlines below the top cell in blue, macros (their M4 blockage)
# in violet, then the M5 and M6 straps.
colors = {"OUTLINE": 0x7d9cc4, "M4": 0xd8b0e0, "M5": 0x2060ff, "M6": 0x10a010}

# A routed DEF shows its signal layers instead, M2 to M6.
if globals().get("routed", "0") == "1":
    colors = {"M2": 0xe0a040, "M3": 0xd04040, "M4": 0x9050c0,
              "M5": 0x2060ff, "M6": 0x10a010, "M7": 0x606060}
layout = view.active_cellview().layout()
for node in view.each_layer():
    info = layout.get_info(node.layer_index())
    name = info.name.split(".")[0] if info.name else ""
    node.visible = name in colors
    if node.visible:
        node.fill_color = colors[name]
        node.frame_color = colors[name]
        node.dither_pattern = 0
        node.width = 0
    if name == "OUTLINE":
        # the die's own outline would cover everything
        layout.top_cell().shapes(node.layer_index()).clear()
view.zoom_fit()
width, height = (int(value) for value in globals().get("size", "2400 900").split())
view.save_image(png, width, height)
