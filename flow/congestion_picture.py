# ------------------------------------------------------------------
# congestion_picture.py
# Global-route usage map per GCell, drawn by KLayout
# ------------------------------------------------------------------

# Run as: klayout -zz -r flow/congestion_picture.py -rd map=FILE -rd png=FILE [-rd width=PIXELS]
# The map is the one that scripts/check_route_usage.tcl writes with
# ROUTE_USAGE_MAP set, so the picture shows the usage that the check
# measures: demand over free tracks at each GCell edge.

import sys

import pya

width = int(globals().get("width", "1200"))

# ------------------------------------------------------------------
# Map
# ------------------------------------------------------------------

columns = []
macros = []
cells = {}
layers = []
with open(map, encoding="ascii") as handle:
    for line in handle:
        fields = line.split()
        if not fields or fields[0] == "layer":
            continue
        if fields[0] == "#":
            if fields[1] == "phase_columns":
                columns = [[float(value) for value in pair.split()] for pair in " ".join(fields[2:]).split(",")]
            elif fields[1] == "macro":
                macros.append([float(value) for value in fields[2:6]])
            continue
        layer = fields[0]
        if layer not in layers:
            layers.append(layer)
        box = tuple(float(value) for value in fields[1:5])
        free, demand = int(fields[5]), int(fields[6])
        cells.setdefault(box, {})[layer] = (free, demand)

if len(columns) != 5 or not cells:
    print(f"ERROR: {map} holds no usage map with five phase columns")
    sys.exit(1)

die_width = max(box[2] for box in cells)
die_height = max(box[3] for box in cells)

# ------------------------------------------------------------------
# Colours
# ------------------------------------------------------------------

# Upper bounds in percent; the limit of 90% starts the reds
bins = [
    (15, 0xf4f4f4, "below 15%"),
    (30, 0xd9f0d3, "15 to 30%"),
    (45, 0xa6dba0, "30 to 45%"),
    (60, 0x5aae61, "45 to 60%"),
    (75, 0xfdb863, "60 to 75%"),
    (90, 0xe66101, "75 to 90%"),
    (100, 0xb2182b, "90 to 100%"),
    (None, 0x67001f, "over 100%"),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
bin_layers = [layout.layer(index + 1, 0) for index in range(len(bins))]
no_track_layer = layout.layer(20, 0)
macro_layer = layout.layer(21, 0)
line_layer = layout.layer(22, 0)
text_layer = layout.layer(23, 0)
frame_layer = layout.layer(24, 0)

generator = pya.TextGenerator.default_generator()
letter_height = generator.text("X", layout.dbu).bbox().height() * layout.dbu


def add_box(layer, x0, y0, x1, y1):
    top.shapes(layer).insert(pya.DBox(x0, y0, x1, y1))


def add_text(text, x, y, height):
    region = generator.text(text, layout.dbu, height / letter_height)
    top.shapes(text_layer).insert(region.moved(pya.Vector(round(x / layout.dbu), round(y / layout.dbu))))


def bin_of(percent):
    for index, (bound, colour, label) in enumerate(bins):
        if bound is None or percent < bound:
            return index
    return len(bins) - 1


# ------------------------------------------------------------------
# Panels
# ------------------------------------------------------------------

# One panel of the sum over the layers at full scale, then one panel per
# layer at half scale in two columns, all with the columns and macros.
def draw_panel(x, y, scale, title, chosen):
    for (x0, y0, x1, y1), by_layer in cells.items():
        free = sum(by_layer[layer][0] for layer in chosen if layer in by_layer)
        demand = sum(by_layer[layer][1] for layer in chosen if layer in by_layer)
        box = (x + x0 * scale, y + y0 * scale, x + x1 * scale, y + y1 * scale)
        if free == 0:
            if demand > 0:
                add_box(bin_layers[-1], *box)
            continue
        add_box(bin_layers[bin_of(100.0 * demand / free)], *box)
    for x0, y0, x1, y1 in macros:
        add_box(macro_layer, x + x0 * scale, y + y0 * scale, x + x1 * scale, y + y1 * scale)
    line = 0.5 * max(scale, 0.6)
    for x0, x1 in columns:
        add_box(line_layer, x + x0 * scale - line / 2, y, x + x0 * scale + line / 2, y + die_height * scale)
    add_box(line_layer, x + columns[-1][1] * scale - line / 2, y, x + columns[-1][1] * scale + line / 2,
            y + die_height * scale)
    frame = 0.4
    add_box(frame_layer, x - frame, y - frame, x + die_width * scale + frame, y)
    add_box(frame_layer, x - frame, y + die_height * scale, x + die_width * scale + frame, y + die_height * scale + frame)
    add_box(frame_layer, x - frame, y, x, y + die_height * scale)
    add_box(frame_layer, x + die_width * scale, y, x + die_width * scale + frame, y + die_height * scale)
    add_text(title, x, y + die_height * scale + 1.5, 3.5)


gap = 6.0
small = (die_width - gap) / 2 / die_width
small_height = die_height * small
rows = (len(layers) + 1) // 2
legend_height = 12.0
panel_y = legend_height + rows * (small_height + gap + 4)
draw_panel(0, panel_y, 1.0, "Global-route usage, " + layers[0] + " to " + layers[-1] + " summed", layers)
for index, (x0, x1) in enumerate(columns):
    add_text(f"phase {index}", x0 + 2, panel_y + 2, 3.0)
for index, layer in enumerate(layers):
    row, side = divmod(index, 2)
    draw_panel(side * (die_width * small + gap), panel_y - (row + 1) * (small_height + gap + 4), small, layer, [layer])

# Legend
for index, (bound, colour, label) in enumerate(bins):
    x = index * die_width / len(bins)
    add_box(bin_layers[index], x, 2, x + 4, 6)
    add_text(label, x + 5.5, 2.5, 3.0)

# ------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.select_cell(top.cell_index(), index)
view.clear_layers()
styles = [(layer, colour, 0) for layer, (bound, colour, label) in zip(bin_layers, bins)]
styles += [(no_track_layer, 0xc0c0c0, 0), (macro_layer, 0x808080, 5), (line_layer, 0x000000, 0),
           (text_layer, 0x000000, 0), (frame_layer, 0x000000, 0)]
for layer, colour, dither in styles:
    node = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}"
    node.fill_color = colour
    node.frame_color = colour if layer != macro_layer else 0x404040
    node.dither_pattern = dither
    node.width = 1 if layer == macro_layer else 0
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
box = top.dbbox().enlarged(2.0, 2.0)
height = int(width * box.height() / box.width()) + 1
view.zoom_box(box)
view.save_image_with_options(png, width, height, 0, 2, 0, box, False)
print(f"Wrote {png} ({width} x {height})")
