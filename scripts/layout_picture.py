import sys

import klayout.lay as lay

gds, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, True)
view.max_hier_levels = 3
view.add_missing_layers()

# LAYERS
# Macro outlines, the upper metals and the grid are enough to read the
# floorplan at this scale: every other layer is hidden.
styles = {
    (50, 0): (0xb0b0b0, 1),
    (67, 0): (0x40a040, 1),
    (126, 0): (0x2060c0, 1),
    (134, 0): (0xc04020, 1),
}
iterator = view.begin_layers()
while not iterator.at_end():
    current = iterator.current()
    key = (current.source_layer, current.source_datatype)
    node = lay.LayerPropertiesNode()
    node.source = current.source
    node.visible = key in styles
    if key in styles:
        colour, pattern = styles[key]
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
    view.set_layer_properties(iterator, node)
    iterator.next()

box = view.cellview(0).layout().top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image_with_options(picture, width, height, 0, 0, 0, box, False)
