# PNG of a placed DEF, drawn by KLayout from the kit's LEF views
# klayout -zz -r layout_image.py -rd input=FILE.def -rd lefs=A.lef,B.lef -rd png=FILE.png
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lefs.split(",")
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_obstructions = True
config.macro_resolution_mode = 1
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(input, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("cell-box-visible", "false")

# Cell outlines, macro obstructions, keep-outs, pins and the M9 straps: colours by layer name
styles = {
    "OUTLINE": (0x404040, 1),
    "M4": (0xb0b0b0, 0),
    "PLACEMENT_BLK": (0xd08000, 3),
    "M4.PIN": (0xc00000, 0),
    "M5.PIN": (0xc00000, 0),
    "M9": (0x2060ff, 1),
}
for layer in view.each_layer():
    name = layer.source.split(" ")[0]
    layer.visible = name in styles
    if layer.visible:
        color, pattern = styles[name]
        layer.fill_color = color
        layer.frame_color = color
        layer.dither_pattern = pattern

view.zoom_fit()
view.save_image(png, 1600, 1150)
