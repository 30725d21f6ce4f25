import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.placement_blockage_layer = "PLACEMENT_BLK"

view = pya.LayoutView()
view.load_layout(def_file, options, False)
layout = view.cellview(0).layout()

# cell and macro outlines, the keep-out, and the grid on the top metals
colors = {"OUTLINE": 0x3050e0, "PLACEMENT_BLK": 0xff3030, "Metal2.BLK": 0xff9090,
          "TopMetal1": 0xd09000, "TopMetal2": 0x00a060}
view.clear_layers()
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name not in colors:
        continue
    properties = pya.LayerProperties()
    properties.source_layer_index = index
    properties.source_cellview = 0
    properties.fill_color = colors[name]
    properties.frame_color = colors[name]
    properties.dither_pattern = 1 if name == "OUTLINE" else 5
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, int(size), int(size))
