# Placement picture of a DEF (klayout -zz -rd def_file=... -rd lefs="..." -rd out=... -rd width=...)
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.produce_routing_blockages = False
config.produce_obstructions = False
config.produce_pins = True
config.produce_lef_pins = False
options.lefdef_config = config

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
pixels = int(width)
view.save_image(out, pixels, pixels // 5)
