# Layout picture of a DEF, rendered by KLayout: klayout -zz -r flow/picture.py -rd def=... -rd lefs=a.lef,b.lef -rd out=x.png
import pya

lefs = [name for name in lefs.split(",") if name]
width = int(globals().get("width", "1600"))

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.produce_placement_blockages = False
config.produce_regions = False

view = pya.LayoutView()
view.load_layout(def_file if "def_file" in globals() else globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.add_missing_layers()

# Colours by layer: cell outlines grey, metals by level
colours = {"OUTLINE": 0x808080, "M1": 0x4060c0, "M2": 0x40a040, "M3": 0xc08040, "M4": 0x8040c0,
           "M5": 0xc04040, "M6": 0x40a0a0, "M7": 0xa0a040, "M8": 0x606060, "M9": 0x303030}
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    name = layer.source_name.split(".")[0] if layer.source_name else layer.name
    label = str(layer.source)
    match = next((key for key in colours if label.startswith(key) or name == key), None)
    layer.visible = match is not None
    if match:
        layer.fill_color = colours[match]
        layer.frame_color = colours[match]
        layer.dither_pattern = 1
    view.set_layer_properties(iterator, layer)
    iterator.next()

view.zoom_fit()
box = view.box()
height = max(200, int(width * box.height() / box.width()))
view.save_image(out, width, height)
