# Layout picture of a placed level, showing cell and block outlines and pins
# without the power grid: klayout -zz -r flow/picture.py -rd def_file=... -rd lefs=a.lef,b.lef -rd png=...
import re
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# routing and via layers hold the grid straps, which hide everything else
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    if re.match(r"^(M|V)\d", node.source_name or node.name or ""):
        node.visible = False
    layers.next()

view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(height))
