# Supply grid of two releases side by side

import os
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    sys.stderr.write(f"grid_picture: {message}\n")
    sys.exit(1)


# Check the arguments
settings = globals()
for name in ("before", "after", "box", "png"):
    if not settings.get(name):
        fail(f"missing -rd {name}=... (klayout -zz -r scripts/grid_picture.py -rd before=GDS "
             "-rd after=GDS -rd box=X1,Y1,X2,Y2 -rd png=PNG [-rd width=PIXELS])")
for name in ("before", "after"):
    if not os.path.isfile(settings[name]):
        fail(f"{name} GDS {settings[name]} not found")
try:
    x1, y1, x2, y2 = (float(value) for value in settings["box"].split(","))
except ValueError:
    fail(f"box '{settings['box']}' is not x1,y1,x2,y2 in um")
if x2 <= x1 or y2 <= y1:
    fail(f"box '{settings['box']}' is empty")
try:
    width = int(settings.get("width", 1200))
except ValueError:
    fail(f"width '{settings['width']}' is not a number of pixels")
window = db.DBox(x1, y1, x2, y2)
png_path = settings["png"]

# Grid layers with their ASAP7 GDS numbers. KLayout paints the list in order, so M9 goes
# first because every stack sits under an M9 strap that would hide it. V5 goes last, above the
# larger V8 cuts at the same places, because its cut count is what differs between releases.
layers = [
    ("M9", 90, 0xf0a0a0), ("M4", 40, 0x909090), ("M5", 50, 0xf0a000), ("M6", 60, 0x20a040),
    ("M7", 70, 0xb040e0), ("M8", 80, 0x2060e0),
    ("V4", 45, 0x806000), ("V6", 65, 0x008080), ("V7", 75, 0x8000c0), ("V8", 85, 0x000000),
    ("V5", 55, 0xe00000),
]
label_layer_number = 1000


# Read only the grid layers of one release
def read_grid(path):
    options = db.LoadLayoutOptions()
    options.create_other_layers = False
    for position, (name, number, _) in enumerate(layers):
        options.layer_map.map(db.LayerInfo(number, 0), position, db.LayerInfo(number, 0))
    layout = db.Layout()
    print(f"grid_picture: reading {path}")
    layout.read(path, options)
    return layout


# Copy the window of both releases into one drawing, the second to the right of the first
picture = db.Layout()
canvas = None
gap = 0.12 * window.width()
halves = [("release 1.1", settings["before"], 0.0),
          ("release 1.2", settings["after"], window.width() + gap)]
for caption, path, shift in halves:
    source = read_grid(path)
    if canvas is None:
        picture.dbu = source.dbu
        canvas = picture.create_cell("grid")
    top = source.top_cell()
    clip = window.to_itype(source.dbu)
    move = db.Trans(db.Vector(int(round((shift - window.left) / source.dbu)),
                              int(round(-window.bottom / source.dbu))))
    counts = []
    for name, number, _ in layers:
        index = source.layer(number, 0)
        shapes = db.Region(top.begin_shapes_rec_touching(index, clip)) & db.Region(clip)
        canvas.shapes(picture.layer(number, 0)).insert(shapes.transformed(move))
        counts.append(f"{name} {shapes.count()}")
    print(f"grid_picture: {caption}: " + ", ".join(counts))
    source._destroy()

# Add the captions and window frames
label = canvas.shapes(picture.layer(label_layer_number, 0))
generator = db.TextGenerator.default_generator()
text_height = 0.04 * window.height()
magnify = text_height / generator.dheight()
line = 0.004 * window.width()
for caption, _, shift in halves:
    frame = db.DBox(shift, 0, shift + window.width(), window.height())
    outline = db.Region(frame.enlarged(line, line).to_itype(picture.dbu))
    label.insert(outline - db.Region(frame.to_itype(picture.dbu)))
    words = generator.text(caption, picture.dbu, magnify)
    words.move(int((shift + 0.5 * window.width()) / picture.dbu) - words.bbox().center().x,
               int((window.height() + 0.6 * text_height) / picture.dbu) - words.bbox().bottom)
    label.insert(words)

# Add the legend in stack order
spacing = (2 * window.width() + gap) / len(layers)
swatch = 0.7 * text_height
for position, (name, number, _) in enumerate(sorted(layers, key=lambda layer: layer[1])):
    left = position * spacing
    bottom = -2.2 * text_height
    canvas.shapes(picture.layer(number, 0)).insert(
        db.DBox(left, bottom, left + swatch, bottom + swatch).to_itype(picture.dbu))
    words = generator.text(name, picture.dbu, magnify * 0.8)
    words.move(int((left + 1.5 * swatch) / picture.dbu) - words.bbox().left,
               int(bottom / picture.dbu) - words.bbox().bottom)
    label.insert(words)

# Render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for name, number, color in layers + [("label", label_layer_number, 0x000000)]:
    properties = lay.LayerProperties()
    properties.source = f"{number}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 2 if name.startswith("M") else 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
extent = canvas.dbbox().enlarged(0.02 * window.width(), 0.02 * window.width())
view.zoom_box(extent)
height = int(round(width * extent.height() / extent.width()))
print(f"grid_picture: writing {png_path} at {width} x {height}")
view.save_image(png_path, width, height)
