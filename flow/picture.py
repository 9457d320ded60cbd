# Layout picture for the documents, run as:
#   klayout -zz -r flow/picture.py -rd gds_file=GDS -rd png_file=PNG
# Cells show through their first metal, the routing through M4 to M7. The supply straps on M8 and M9
# would cover everything, so they are left out.

import klayout.lay as lay

view = lay.LayoutView()
view.load_layout(gds_file, True)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")

# GDS layer, colour and stipple of each drawn layer, lowest first
for layer, colour, stipple in ((19, 0xb0b0b0, 0), (40, 0x7fbf7f, 5), (50, 0x6f9fdf, 5),
                               (60, 0xd060a0, 9), (70, 0xd03030, 9)):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = stipple
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 500, 740)
