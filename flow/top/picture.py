# Picture of the routed top from its GDS (klayout -zz -rd gds=... -rd lyp=... -rd out=... -rd width=...)
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# routing and grid metals only; the cells' own layers would hide the wires
shown = ("Metal2.drawing", "Metal3.drawing", "Metal4.drawing", "Metal5.drawing", "TopMetal1.drawing")
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = any(props.name.startswith(name) for name in shown) if props.name else False
    view.set_layer_properties(layer, props)
    layer.next()

box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
pixels = int(width)
view.save_image(out, pixels, int(pixels * box.height() / box.width()) + 1)
