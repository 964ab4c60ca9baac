import klayout.db as db
import klayout.lay as lay

# DEF WITH THE KIT'S VIEWS
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split()
config.map_file = map_file
config.read_lef_with_def = False
config.produce_special_routing = False
config.produce_cell_outlines = True
config.produce_labels = False

# PICTURE
view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(layer_props)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 850)
