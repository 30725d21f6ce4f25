import pya

view = pya.LayoutView()
view.load_layout(gds, False)

# the signal metals only, since the grid on the two top metals would cover them
layers = [((10, 0), 0x3060ff, 5), ((30, 0), 0x20b020, 5), ((50, 0), 0xe07000, 5), ((67, 0), 0xd02090, 5)]
view.clear_layers()
for (layer, datatype), color, pattern in layers:
    properties = pya.LayerProperties()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, int(size), int(size))
