# Picture of a GDS for the run records: klayout -zz -rd gds=IN -rd png=OUT -r scripts/gds_image.py
import pya

# sky130 drawing layers, lowest first
LAYERS = [
    (64, 20, "#9f9f9f"),   # nwell
    (66, 20, "#c06060"),   # poly
    (67, 20, "#d0a0ff"),   # li1
    (68, 20, "#4060ff"),   # met1
    (69, 20, "#ff60a0"),   # met2
    (70, 20, "#40c0c0"),   # met3
    (71, 20, "#e0c040"),   # met4
    (72, 20, "#60d060"),   # met5
]

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.clear_layers()
for layer, datatype, colour in LAYERS:
    props = pya.LayerPropertiesNode()
    props.source = "%d/%d@1" % (layer, datatype)
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png, 1600, 1600)
