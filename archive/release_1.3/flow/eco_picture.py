# ------------------------------------------------------------------
# eco_picture.py
# PNG of a metal change: its nets over the cells
# ------------------------------------------------------------------

# Run as: klayout -zz -r flow/eco_picture.py -rd def_file=FILE -rd lefs=A,B
#         -rd nets=FILE -rd png=FILE [-rd width=PIXELS] [-rd margin=UM]
# The nets file holds one net name a line. Every cell and every wire and
# via of another net is dropped, so the picture shows the change's routing
# alone.

import pya

width = int(globals().get("width", "1600"))
margin = float(globals().get("margin", "4"))
names = {line.strip() for line in open(nets) if line.strip()}
if not names:
    raise SystemExit(f"{nets} names no net")

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split(",")
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.net_property_name = "NET"
lefdef.produce_special_routing = False
options.lefdef_config = lefdef

layout = pya.Layout(True)
layout.read(def_file, options)
top = layout.top_cell()

# Wiring of other nets
metals = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
found = set()
box = pya.Box()
for index in layout.layer_indexes():
    if layout.get_info(index).name not in metals:
        continue
    doomed = []
    for shape in top.shapes(index).each():
        net = shape.property("NET")
        if net in names:
            found.add(net)
            box += shape.bbox()
        else:
            doomed.append(shape)
    for shape in doomed:
        top.shapes(index).erase(shape)
doomed = [inst for inst in top.each_inst() if inst.property("NET") not in names]
for inst in doomed:
    inst.delete()
missing = names - found
if missing:
    raise SystemExit(f"no wiring found for {len(missing)} nets, first {sorted(missing)[0]}")

view = pya.LayoutView()
view.show_layout(layout, True)
view.max_hier()
view_box = box.to_dtype(layout.dbu).enlarged(margin, margin)
height = int(width * view_box.height() / view_box.width()) + 1

colours = {
    "M1": 0x707070,
    "M2": 0x2060d0,
    "M3": 0x20a040,
    "M4": 0xd08020,
    "M5": 0xc03030,
    "M6": 0x8040c0,
}
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.name in colours and info.name != "M1") or info.name in ("V1", "V2", "V3", "V4", "V5"):
        node = pya.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}"
        node.fill_color = colours.get(info.name, 0x000000)
        node.frame_color = node.fill_color
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_box(view_box)
view.save_image(png, width, height)
print(f"Wrote {png} ({width} x {height}), {len(found)} nets")
