"""Picture of the final GDS, drawn by KLayout (klayout -zz -r flow/picture_gds.py -rd gds=IN -rd png=OUT)."""
import pya

width = int(globals().get("width", "1100"))

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Signal metals M2 to M7 of the ASAP7 layer map; the M8 and M9 grid is left out
colors = {20: 0x4060ff, 30: 0x40c040, 40: 0xd0a020, 50: 0xc04040, 60: 0x8040c0, 70: 0x40c0c0}
it = view.begin_layers()
while not it.at_end():
    props = it.current()
    layer = props.source_layer
    if layer in colors:
        props.visible = True
        props.fill_color = colors[layer]
        props.frame_color = colors[layer]
        props.dither_pattern = 1
    else:
        props.visible = layer in (235,)
    view.set_layer_properties(it, props)
    it.next()

cell_view = view.cellview(0)
box = cell_view.cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, width, height)
