import pya

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "false")

# routing layers by GDS number (M2 20 to M9 90) and the outline, light
# stipples so that the density shows
colours = {20: (0x4060d0, 5), 30: (0x30a040, 5), 40: (0xd04040, 9), 50: (0xd0a000, 13),
           60: (0x8040c0, 9), 70: (0x00a0a0, 13), 80: (0x808080, 13), 90: (0x404040, 13)}
view.clear_layers()
for number in [int(text) for text in layers.split(",")] + [235]:
    colour, dither = colours.get(number, (0x000000, 1))
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
width, height = [int(text) for text in size.split("x")]
view.save_image(png, width, height)
print(f"wrote {png}")
