# PNG of the routed DEF: signal and clock wires by layer, supply straps left out
# klayout -zz -r routed_layout_image.py -rd input=FILE.def -rd lefs=A.lef,B.lef -rd png=FILE.png
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lefs.split(",")
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_special_routing = False
config.produce_routing = True
config.macro_resolution_mode = 1
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(input, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# Wires of M2 to M7 in solid colours, over the macros' M4 obstructions in grey
styles = {
    "M2": (0x3a7bd5, 0, True),
    "M3": (0xd0463b, 0, True),
    "M4": (0x2e9e4f, 0, True),
    "M5": (0xe0a020, 0, True),
    "M6": (0x8e44ad, 0, True),
    "M7": (0x17a2b8, 0, True),
    "M9": (0x1030a0, 1, False),
}
for layer in view.each_layer():
    source = layer.source.split(" ")[0]
    name = source.split("/")[0].split(".")[0]
    purpose = source[len(name):]
    layer.visible = name in styles and purpose in ("", ".NET") and name != "M9"
    if source.startswith("M4.OBS"):
        layer.visible = True
        layer.fill_color = 0xc8c8c8
        layer.frame_color = 0x808080
        layer.dither_pattern = 0
        continue
    if name in styles:
        color, pattern, filled = styles[name]
        layer.fill_color = color
        layer.frame_color = color
        layer.dither_pattern = pattern
view.zoom_fit()
view.save_image(png, 1600, 1150)
