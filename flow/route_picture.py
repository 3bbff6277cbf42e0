# Routed layout picture from the GDS, run by klayout -zz -rd layout=GDS -rd image=PNG
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(layout, False)
view.max_hier_levels = 20
view.clear_layers()

# metal layers of the kit's GDS map, upper layers drawn last
for number, color in ((68, 0x3060c0), (69, 0xc04080), (70, 0x40a040), (71, 0xe09020), (72, 0x808080)):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/20@1"
    node.fill_color = node.frame_color = color
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(image, 960, 620)
