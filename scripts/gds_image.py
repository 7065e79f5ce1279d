# Picture of a GDS with the hardened blocks' layouts in it:
# klayout -b -r scripts/gds_image.py -rd gds=GDS -rd image=PNG -rd layers="20 30 40 50 60"
import pya

shown = {int(number) for number in layers.split()}

view = pya.LayoutView()
view.load_layout(gds, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# Drawing datatype of the listed layers only
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    properties.visible = properties.source_layer in shown and properties.source_datatype == 0
    node.next()

view.zoom_fit()
box = view.active_cellview().cell.dbbox()
width = 1600
view.save_image(image, width, round(width * box.height() / box.width()) + 20)
