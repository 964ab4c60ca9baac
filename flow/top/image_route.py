import klayout.db as db
import klayout.lay as lay

# DEF WITH THE KIT'S VIEWS AND THE GROUP ABSTRACT
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split()
config.map_file = map_file
config.read_lef_with_def = False
config.produce_special_routing = False
config.produce_cell_outlines = True
config.produce_labels = False

# PICTURE
# Only the top's own wires are drawn, with every instance as its frame, so
# the routing stays readable beside the groups and the SRAMs.
view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(layer_props)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.set_config("cell-box-color", "#404040")
view.set_config("grid-visible", "false")
# The power straps on TopMetal1 (layer 126) and TopMetal2 (layer 134), one
# TopMetal2 strap every 4.5 um, would cover the whole picture.
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    if properties.source_layer in (126, 134):
        properties.visible = False
        view.set_layer_properties(iterator, properties)
    iterator.next()
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(png_file, 900, 900)
