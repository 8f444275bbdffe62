# Reads the abstract and the GDS back in KLayout and checks them against each other and the floorplan:
# klayout -zz -r flow/handoff/layout_readback.py -rd design=NAME -rd lef=LEF -rd gds=GDS -rd stream=LIST
#   -rd settings=SETTINGS -rd result=OUT
import fnmatch
import re
import sys
import pya

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


settings = open(settings).read()
keepout_size = float(re.search(r"^set keepout_size (\S+)", settings, re.M).group(1))
keepout_layers = re.search(r"^set keepout_layers \{([^}]*)\}", settings, re.M).group(1).split()
edge_layers = {
    "top": re.search(r"^set pin_layer_horizontal_edges (\S+)", settings, re.M).group(1),
    "bottom": re.search(r"^set pin_layer_horizontal_edges (\S+)", settings, re.M).group(1),
    "left": re.search(r"^set pin_layer_vertical_edges (\S+)", settings, re.M).group(1),
    "right": re.search(r"^set pin_layer_vertical_edges (\S+)", settings, re.M).group(1),
}

# pin edges of the floorplan
edges = {
    "left": ["msi_*", "fab_clk", "fab_rst_n"],
    "top": ["irq_*", "evt_*"],
    "right": ["axi_*"],
    "bottom": ["cmd_*", "clk", "rst_n", "scan_*"],
}

files = {}
for line in open(stream):
    kind, path = line.split(None, 1)
    files.setdefault(kind, []).append(path.strip())

# abstract, with the kit's technology LEF for its layers
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [files["lef"][0]]
lefdef.produce_obstructions = True
lefdef.produce_pins = True
lefdef.produce_labels = True
lefdef.produce_cell_outlines = True
abstract = pya.Layout()
abstract.read(lef, options)
macro = abstract.cell(design)
if macro is None:
    print("no macro %s in %s" % (design, lef))
    sys.exit(1)
outline = macro.dbbox()
width, height = outline.width(), outline.height()
keepout = pya.DBox(width - keepout_size, 0, width, keepout_size)


def layers(layout, suffix):
    found = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name.endswith(suffix):
            found[name[: -len(suffix)]] = index
    return found


pins = {}
for layer, index in layers(abstract, ".LABEL").items():
    for shape in macro.shapes(index).each():
        if shape.is_text():
            pins.setdefault(shape.text.string, set()).add(layer)
# signal pins on their edges and layers
signal_pins = sorted(name for name in pins if name not in ("VDD", "VSS"))
boxes = {}
for name in signal_pins:
    layer = sorted(pins[name])[0]
    index = layers(abstract, ".LABEL")[layer]
    for shape in macro.shapes(index).each():
        if shape.is_text() and shape.text.string == name:
            boxes[name] = (layer, shape.dbbox().center())
            break
misplaced = []
for name, (layer, point) in boxes.items():
    side = [edge for edge, patterns in edges.items() if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    if len(side) != 1:
        misplaced.append("%s has no edge in the floorplan" % name)
        continue
    side = side[0]
    distance = {"left": point.x, "right": width - point.x, "bottom": point.y, "top": height - point.y}[side]
    if distance > 0.1 or layer != edge_layers[side]:
        misplaced.append("%s at (%.3f, %.3f) on %s, expected the %s edge on %s" % (name, point.x, point.y, layer, side, edge_layers[side]))
    if keepout.contains(point) or (side == "bottom" and point.x > width - keepout_size):
        misplaced.append("%s at (%.3f, %.3f) is at the keep-out" % (name, point.x, point.y))
check(not misplaced, "pins: " + "; ".join(misplaced[:5]))
supply_layers = sorted(set(pins.get("VDD", set())) | set(pins.get("VSS", set())))
check("VDD" in pins and "VSS" in pins, "supply pins VDD and VSS are missing")

# obstructions on the routing layers, and none in the keep-out on its layers
obstructions = layers(abstract, ".OBS")
obstructed = {layer: macro.shapes(index).size() for layer, index in obstructions.items()}
for layer in ["M%d" % level for level in range(1, 8)]:
    check(obstructed.get(layer, 0) > 0, "no obstruction on %s" % layer)
for layer in supply_layers:
    check(layer not in obstructed, "obstructions on the supply pin layer %s" % layer)
inside = pya.DBox(keepout.left + 0.001, keepout.bottom, keepout.right, keepout.top - 0.001)
for layer in keepout_layers:
    count = sum(1 for shape in macro.shapes(obstructions[layer]).each() if shape.dbbox().overlaps(inside)) if layer in obstructions else 0
    check(count == 0, "%d obstructions on %s in the keep-out" % (count, layer))

# the GDS: one top cell, the die, every cell with a layout but the macros, nothing on the keep-out's layers
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
check(tops == [design], "top cells of the GDS: %s" % tops)
top = layout.cell(design)
check(top.dbbox() == outline, "GDS extent %s, abstract %s" % (top.dbbox(), outline))
empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()]
check(all(name.startswith("fake") for name in empty), "empty cells in the GDS: %s" % [name for name in empty if not name.startswith("fake")])
layer_map = dict(re.findall(r"'(\w+(?:\.\w+)?) : (\d+/\d+)'", open(files["layer_map"][0]).read()))
drawn_in_keepout = {}
for layer in keepout_layers:
    number, datatype = map(int, layer_map[layer].split("/"))
    index = layout.find_layer(number, datatype)
    count = 0
    if index is not None:
        shapes = top.begin_shapes_rec_overlapping(index, inside)
        while not shapes.at_end():
            if (shapes.shape().dbbox().transformed(shapes.dtrans()) & inside).area() > 0:
                count += 1
            shapes.next()
    drawn_in_keepout[layer] = count
    check(count == 0, "%d shapes on %s in the keep-out of the GDS" % (count, layer))

# each pin of the abstract is labelled with its name at the same place in the GDS
unmatched = []
for name, (layer, point) in boxes.items():
    number, datatype = map(int, layer_map[layer + ".LABEL"].split("/"))
    index = layout.find_layer(number, datatype)
    found = False
    if index is not None:
        probe = pya.DBox(point.x - 0.05, point.y - 0.05, point.x + 0.05, point.y + 0.05)
        for shape in top.shapes(index).each_overlapping(probe):
            found = found or (shape.is_text() and shape.text.string == name)
    if not found:
        unmatched.append(name)
check(not unmatched, "%d pins of the abstract have no label at their place in the GDS: %s" % (len(unmatched), unmatched[:5]))

summary = ("layout: abstract %s of %.2f x %.2f um, %d signal pins on their edges, supply pins on %s, obstructions %s; "
           "GDS top %s, %d cells, %d pins matched; keep-out open on %s in both") % (
    design, width, height, len(boxes), ",".join(supply_layers),
    " ".join("%s:%d" % item for item in sorted(obstructed.items())), design, layout.cells(),
    len(boxes) - len(unmatched), ",".join(keepout_layers))
# KLayout ends with status 0 on a SystemExit with a message, so a failure exits with a number.
if failures:
    print("layout read-back failed: " + "; ".join(failures))
    sys.exit(1)
print(summary)
open(result, "w").write(summary + "\n")
