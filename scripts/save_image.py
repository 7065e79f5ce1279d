# Picture of a placed database from its DEF:
# klayout -b -r scripts/save_image.py -rd design=DEF -rd lefs="LEF ..." -rd image=PNG [-rd hide="M8 M9"]
import pya

hidden = set(globals().get("hide", "").split())

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(design, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("no-stipple", "true")

# Pin labels cover the edges at this scale
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    source = node.source.split()[0]
    node.visible = not source.endswith(".LABEL") and source.split(".")[0].split("/")[0] not in hidden
    layers.next()

view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
width = 1000 if box.width() < 2 * box.height() else 1600
view.save_image(image, width, max(200, round(width * box.height() / box.width()) + 20))
