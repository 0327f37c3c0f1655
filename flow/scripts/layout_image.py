import pya

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "false")

# routing layers M2 to M5 (GDS 20, 30, 40, 50) and the outline, light
# stipples so that the density shows
view.clear_layers()
for source, colour, dither in (("20/0@1", 0x4060d0, 5), ("30/0@1", 0x30a040, 5),
                               ("40/0@1", 0xd04040, 9), ("50/0@1", 0xd0a000, 13),
                               ("235/0@1", 0x000000, 1)):
    props = pya.LayerPropertiesNode()
    props.source = source
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(png, 700, 720)
print(f"wrote {png}")
