# Streams a routed DEF to GDS with KLayout: klayout -zz -r flow/gds.py -rd design=NAME -rd layout_def=DEF -rd stream=LIST -rd gds=OUT
# LIST names the kit's layer map (a .lyt), the LEF views and the cell layouts, one file a line after its kind.
import sys

import pya


# KLayout ends with status 0 on a SystemExit with a message, so a failure prints and exits with a number.
def fail(message):
    print("gds: " + message, file=sys.stderr)
    sys.exit(1)


files = {"layer_map": [], "lef": [], "gds": []}
for line in open(stream):
    kind, path = line.split(None, 1)
    files[kind].append(path.strip())

technology = pya.Technology()
technology.load(files["layer_map"][0])
options = technology.load_layout_options
lefdef = options.lefdef_config
# The .lyt names its LEF relative to the DEF's folder, so the views are given by their full paths.
lefdef.lef_files = files["lef"]
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = files["gds"]

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.cell(design)
if top is None:
    fail("no top cell %s in %s" % (design, layout_def))

# cells that are placed but have neither a layout nor LEF geometry
empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()]
macros = [name for name in empty if name.startswith("fake")]
missing = [name for name in empty if not name.startswith("fake")]
print("gds: %d cells, %d macros as abstracts, empty: %s" % (layout.cells(), len(macros), " ".join(missing) or "none"))
if missing:
    fail("cells without layout: " + " ".join(missing))

top.write(gds)
