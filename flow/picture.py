# Layout picture from the instance boxes that flow/picture.tcl writes.
# klayout -zz -r flow/picture.py -rd boxes=X.txt -rd out=X.png [-rd width=1600]
import pya

image_width = int(globals().get("width", "1600"))
styles = {"die": (0, 0xffffff, 0x000000), "logic": (1, 0x8fb3e0, 0x8fb3e0), "buffer": (2, 0x8fb3e0, 0x8fb3e0),
          "register": (3, 0x3a6fb0, 0x3a6fb0), "memory": (4, 0xe0a040, 0x805010), "block": (5, 0xc8e6c8, 0x306030)}

layout = pya.Layout()
with open(boxes) as stream:
    rows = [line.split() for line in stream if line.strip()]
layout.dbu = 1.0 / int(rows[0][5])
cell = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in styles.items()}
for row in rows:
    kind = row[0]
    x0, y0, x1, y1 = (int(value) for value in row[1:5])
    cell.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.show_layout(layout, False)
view.active_cellview().cell = cell
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.add_missing_layers()
by_number = {number: (kind, fill, frame) for kind, (number, fill, frame) in styles.items()}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    kind, fill, frame = by_number[properties.source_layer]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if kind == "die" else 0
    view.set_layer_properties(iterator, properties)
    iterator.next()
bbox = cell.dbbox()
image_height = max(100, int(image_width * bbox.height() / bbox.width()))
view.resize(image_width, image_height)
view.zoom_box(bbox.enlarged(bbox.width() * 0.005, bbox.width() * 0.005))
view.save_image(out, image_width, image_height)
