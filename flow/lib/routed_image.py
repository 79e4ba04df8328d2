# PNG of the routed GDS, drawn by KLayout with the kit's layer colours
# klayout -zz -r routed_image.py -rd gds=FILE.gds -rd lyp=asap7.lyp -rd png=FILE.png
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(png, 1600, 1150)
