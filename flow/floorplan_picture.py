# ------------------------------------------------------------------
# floorplan_picture.py
# Floorplan by unit, with macros, pins and clock trunk
# ------------------------------------------------------------------

# Run as: klayout -zz -r flow/floorplan_picture.py -rd def_file=FILE -rd lefs=A,B -rd png=FILE
#         [-rd width=PIXELS] [-rd floorplan_report=FILE]
# With the floorplan report the planned regions and phase columns are
# drawn as lines over the cells and named above the die.

import re
import sys
from collections import deque

import pya

width = int(globals().get("width", "1200"))

# ------------------------------------------------------------------
# Units
# ------------------------------------------------------------------

# Name prefix of the flat netlist, legend text and colour; the phases
# darken from west to east
units = [
    ("pattern_table", "pattern table", 0xe7ba52),
    ("table_adapt", "table adaptation", 0x8c6d31),
    ("reference_delay", "reference delay", 0x9467bd),
    ("reference_history", "reference history", 0xd62728),
    ("phase0", "phase 0", 0xd9f0a3),
    ("phase1", "phase 1", 0xaddd8e),
    ("phase2", "phase 2", 0x78c679),
    ("phase3", "phase 3", 0x31a354),
    ("phase4", "phase 4", 0x006837),
    ("tap_adapt", "tap adaptation", 0xff7f0e),
    ("cancel_output", "cancel output", 0xe377c2),
    ("register", "register port", 0x8c564b),
    ("clock", "clock tree", 0x404040),
    ("spare", "spare cells", 0x1f3fff),
    ("other", "resets, test", 0xbdbdbd),
]
pin_groups = [
    ("pcs_", "PCS pins", 0x1f77b4),
    ("afe_", "AFE pins", 0x17becf),
    ("eq_", "equalizer pins", 0xc51b8a),
    ("reg_", "register pins", 0x8c564b),
    ("", "clock, test pins", 0x000000),
]


def unit_of(name):
    name = name.replace("\\", "")
    if name.startswith("spare_"):
        return "spare"
    match = re.match(r"phase\[(\d+)\]\.", name)
    if match:
        return "phase" + match.group(1)
    if name.startswith(("clkbuf_", "clock_trunk", "clock_column", "clock_gates", "clkload")):
        return "clock"
    prefix = name.split(".")[0]
    if prefix in ("register_bridge", "control_registers"):
        return "register"
    if prefix in [unit for unit, label, colour in units] and "." in name:
        return prefix
    return None


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

sizes = {}
outputs = {}
for lef in lefs.split(","):
    macro = None
    pin = None
    with open(lef, encoding="ascii", errors="replace") as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
                outputs[macro] = set()
            elif macro and fields[0] == "SIZE":
                sizes[macro] = (float(fields[1]), float(fields[3]))
            elif macro and fields[0] == "PIN":
                pin = fields[1]
            elif macro and pin and fields[0] == "DIRECTION" and fields[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                macro = None
if not sizes:
    print(f"ERROR: no cell sizes in {lefs}")
    sys.exit(1)

# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

def statements(handle):
    """Section name and text of each statement up to its semicolon."""
    section = None
    text = []
    for line in handle:
        stripped = line.strip()
        if section is None:
            fields = stripped.split()
            if fields and fields[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "DIEAREA", "UNITS"):
                if fields[0] in ("DIEAREA", "UNITS"):
                    yield fields[0], stripped
                else:
                    section = fields[0]
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield section, " ".join(text)
            text = []


units_per_um = 1000.0
die = None
instances = {}
pins = []
net_pins = {}
clock_nets = set()
trunk_wires = []
with open(def_file, encoding="ascii", errors="replace") as handle:
    for section, text in statements(handle):
        fields = text.split()
        if section == "UNITS":
            units_per_um = float(fields[3])
        elif section == "DIEAREA":
            numbers = [float(value) / units_per_um for value in re.findall(r"-?\d+", text)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif section == "COMPONENTS":
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if not match or fields[2] not in sizes:
                continue
            x, y = float(match.group(1)) / units_per_um, float(match.group(2)) / units_per_um
            cell_width, cell_height = sizes[fields[2]]
            if match.group(3) in ("E", "W", "FE", "FW"):
                cell_width, cell_height = cell_height, cell_width
            instances[fields[1]] = (fields[2], (x, y, x + cell_width, y + cell_height))
        elif section == "PINS":
            if "USE POWER" in text or "USE GROUND" in text:
                continue
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if match:
                pins.append((fields[1], float(match.group(1)) / units_per_um, float(match.group(2)) / units_per_um))
        elif section == "NETS":
            name = fields[1]
            head = text.split(" + ")[0]
            net_pins[name] = re.findall(r"\( (\S+) (\S+) \)", head)
            if "USE CLOCK" in text:
                clock_nets.add(name)
            if name == "clk_core" or name.startswith("clock_trunk_"):
                layer = None
                last = None
                tokens = text.split()
                index = 0
                while index < len(tokens):
                    token = tokens[index]
                    if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                        layer = tokens[index + 1]
                        last = None
                        index += 2
                        continue
                    if token == "RECT":
                        index = tokens.index(")", index) + 1
                        continue
                    if token == "(" and layer is None:
                        index = tokens.index(")", index) + 1
                        continue
                    if token == "(":
                        end = tokens.index(")", index)
                        values = tokens[index + 1:end]
                        x = last[0] if values[0] == "*" else float(values[0]) / units_per_um
                        y = last[1] if values[1] == "*" else float(values[1]) / units_per_um
                        if last is not None and layer is not None:
                            trunk_wires.append((last, (x, y)))
                        last = (x, y)
                        index = end + 1
                        continue
                    index += 1
if die is None or not instances:
    print(f"ERROR: no die area or placed cells in {def_file}")
    sys.exit(1)

# ------------------------------------------------------------------
# Unit of each cell
# ------------------------------------------------------------------

# Registers, macros and wrapped cells keep their unit's prefix, the gates
# of the flat netlist do not. A gate takes the unit of the nearest
# register that its output reaches, found backwards from the named cells,
# and a gate still without one takes the unit of its nearest driver.
label = {}
for name in instances:
    unit = unit_of(name)
    if unit:
        label[name] = unit

driver = {}
input_nets = {}
output_nets = {}
for net, connections in net_pins.items():
    if net in clock_nets:
        continue
    for instance, pin in connections:
        if instance == "PIN" or instance not in instances:
            continue
        if pin in outputs.get(instances[instance][0], ()):
            driver[net] = instance
            output_nets.setdefault(instance, []).append(net)
        else:
            input_nets.setdefault(instance, []).append(net)

queue = deque(label)
while queue:
    instance = queue.popleft()
    for net in input_nets.get(instance, ()):
        source = driver.get(net)
        if source and source not in label:
            label[source] = label[instance]
            queue.append(source)

queue = deque(label)
while queue:
    instance = queue.popleft()
    for net in output_nets.get(instance, ()):
        for sink, pin in net_pins[net]:
            if sink in instances and sink not in label and instances[sink][0] in outputs and outputs[instances[sink][0]]:
                label[sink] = label[instance]
                queue.append(sink)

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
unit_layers = {unit: layout.layer(index + 1, 0) for index, (unit, text, colour) in enumerate(units)}
pin_layers = [layout.layer(30 + index, 0) for index in range(len(pin_groups))]
core_layer = layout.layer(40, 0)
macro_layer = layout.layer(41, 0)
trunk_layer = layout.layer(42, 0)
text_layer = layout.layer(43, 0)
frame_layer = layout.layer(44, 0)
white_text_layer = layout.layer(45, 0)
line_layer = layout.layer(46, 0)

generator = pya.TextGenerator.default_generator()
letter_height = generator.text("X", layout.dbu).bbox().height() * layout.dbu


def add_box(layer, x0, y0, x1, y1):
    top.shapes(layer).insert(pya.DBox(x0, y0, x1, y1))


def add_text(text, x, y, height, layer=None, vertical=False):
    region = generator.text(text, layout.dbu, height / letter_height)
    if vertical:
        region = region.transformed(pya.Trans(pya.Trans.R90))
    top.shapes(layer if layer is not None else text_layer).insert(
        region.moved(pya.Vector(round(x / layout.dbu), round(y / layout.dbu))))
    return region.bbox().height() * layout.dbu


die_x0, die_y0, die_x1, die_y1 = die
add_box(core_layer, die_x0, die_y0, die_x1, die_y1)

# Cells by unit; fillers, tap and end cells are left out
macros = []
for name, (master, box) in instances.items():
    if master.startswith(("FILLER", "TAPCELL", "DECAP")) or name.startswith("PHY_EDGE"):
        continue
    if master.startswith("fakeregfile"):
        macros.append((name, box))
        continue
    add_box(unit_layers[label.get(name, "other")], *box)

# Macros outlined and labelled along their height
for name, (x0, y0, x1, y1) in macros:
    add_box(macro_layer, x0, y0, x1, y1)
    plain = name.replace("\\", "")
    match = re.search(r"copy\[(\d+)\]", plain)
    text = f"copy {match.group(1)}" if match else ("store" if "store" in plain else "ring")
    length = generator.text(text, layout.dbu, 2.4 / letter_height).bbox().width() * layout.dbu
    add_text(text, (x0 + x1) / 2 + 1.2, (y0 + y1 - length) / 2, 2.4, white_text_layer, vertical=True)

# Pins as ticks outside their edge
tick = 2.5
for name, x, y in pins:
    group = next(index for index, (prefix, text, colour) in enumerate(pin_groups) if name.startswith(prefix))
    if y <= die_y0 + 0.5:
        add_box(pin_layers[group], x - 0.3, die_y0 - tick, x + 0.3, die_y0)
    elif y >= die_y1 - 0.5:
        add_box(pin_layers[group], x - 0.3, die_y1, x + 0.3, die_y1 + tick)
    elif x <= die_x0 + 0.5:
        add_box(pin_layers[group], die_x0 - tick, y - 0.3, die_x0, y + 0.3)
    else:
        add_box(pin_layers[group], die_x1, y - 0.3, die_x1 + tick, y + 0.3)

# Clock trunk wires, widened to show, and the trunk and column buffers
half = 0.35
for (x0, y0), (x1, y1) in trunk_wires:
    add_box(trunk_layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
for name, (master, box) in instances.items():
    if name.startswith(("clock_trunk_", "clock_column_")):
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        add_box(trunk_layer, x - 1.0, y - 1.0, x + 1.0, y + 1.0)

# Die outline
frame = 0.3
add_box(frame_layer, die_x0 - frame, die_y0 - frame, die_x1 + frame, die_y0)
add_box(frame_layer, die_x0 - frame, die_y1, die_x1 + frame, die_y1 + frame)
add_box(frame_layer, die_x0 - frame, die_y0, die_x0, die_y1)
add_box(frame_layer, die_x1, die_y0, die_x1 + frame, die_y1)

# Planned regions and columns
boundaries = []
if "floorplan_report" in globals():
    with open(floorplan_report, encoding="ascii") as handle:
        report = dict(line.split(None, 1) for line in handle if line.strip())
    spans = [("table", report["region_table"]), ("delay", report["region_delay"])]
    spans += [(f"phase {index}", pair) for index, pair in enumerate(report["phase_columns"].split(","))]
    spans += [("control", report["region_control"])]
    for text, pair in spans:
        x0, x1 = [float(value) for value in pair.split()]
        boundaries += [x0, x1]
        if x1 - x0 > 12:
            add_text(text, x0 + 1.0, die_y1 + 3.5, 2.6)
for x in sorted(set(boundaries)):
    add_box(line_layer, x - 0.15, die_y0, x + 0.15, die_y1)

# Legend in rows below the die, the five phases on one entry
entries = [([unit_layers[unit]], text) for unit, text, colour in units if not unit.startswith("phase")]
entries.insert(4, ([unit_layers[f"phase{index}"] for index in range(5)], "phase 0 to 4"))
entries.insert(-2, ([trunk_layer], "clock trunk"))
entries += [([pin_layers[index]], text) for index, (prefix, text, colour) in enumerate(pin_groups)]
per_row = 6
column_width = (die_x1 - die_x0) / per_row
for index, (layers, text) in enumerate(entries):
    row, column = divmod(index, per_row)
    x = die_x0 + column * column_width
    y = die_y0 - 8.0 - row * 5.0
    swatch = 3.0 if len(layers) == 1 else 1.6
    for offset, layer in enumerate(layers):
        add_box(layer, x + offset * swatch, y, x + (offset + 1) * swatch, y + 3.0)
    add_text(text, x + len(layers) * swatch + 1.5, y + 0.3, 2.6)

# ------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.select_cell(top.cell_index(), index)
view.clear_layers()
styles = [(core_layer, 0xf2f2f2, 0xf2f2f2, 0)]
styles += [(unit_layers[unit], colour, colour, 0) for unit, text, colour in units]
styles += [(macro_layer, 0x505050, 0x000000, 0), (white_text_layer, 0xffffff, 0xffffff, 0)]
styles += [(line_layer, 0x303030, 0x303030, 0), (trunk_layer, 0x000000, 0x000000, 0)]
styles += [(layer, colour, colour, 0) for layer, (prefix, text, colour) in zip(pin_layers, pin_groups)]
styles += [(text_layer, 0x000000, 0x000000, 0), (frame_layer, 0x000000, 0x000000, 0)]
for layer, fill, frame_colour, dither in styles:
    node = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}"
    node.fill_color = fill
    node.frame_color = frame_colour
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
box = top.dbbox().enlarged(1.5, 1.5)
height = int(width * box.height() / box.width()) + 1
view.zoom_box(box)
view.save_image_with_options(png, width, height, 0, 2, 0, box, False)

counts = {}
for name, (master, box) in instances.items():
    if not master.startswith(("FILLER", "TAPCELL", "DECAP", "fakeregfile")) and not name.startswith("PHY_EDGE"):
        counts[label.get(name, "other")] = counts.get(label.get(name, "other"), 0) + 1
print("Cells by unit: " + ", ".join(f"{unit} {counts.get(unit, 0)}" for unit, text, colour in units))
print(f"Clock trunk: {len(trunk_wires)} wire segments")
print(f"Wrote {png} ({width} x {height})")
