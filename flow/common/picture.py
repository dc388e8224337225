import os
import pya

# a DEF with its LEFs, in the kit's layer colours, without text
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("background-color", "#ffffff")
view.load_layout(def_file, options, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()

# height from the outline, so that the die fills the picture
outline = view.cellview(0).layout().top_cell().dbbox()
height = round(int(width) * outline.height() / outline.width())
view.save_image(png_file, int(width), height)
