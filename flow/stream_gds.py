# =============================================================================
# stream_gds.py  DEF to GDS with the cells' own layouts
# =============================================================================

# Run as: klayout -zz -r flow/stream_gds.py -rd def=D -rd out=G -rd tech=LYT
#   -rd lefs="L1 L2" -rd gds="G1 G2" -rd top=fbc -rd allow_empty=REGEX

import re
import sys

import pya


def fail(message):
    print("stream_gds: " + message)
    sys.exit(1)


def words(name):
    return [item for item in globals().get(name, "").split() if item]


for name in ("def", "out", "tech", "top"):
    if name not in globals():
        fail("missing -rd " + name)

# The technology gives the platform's layer map. Its LEF list counts from
# the DEF's folder, so the LEFs are named in full here; a DEF read with the
# wrong LEFs loses its vias without an error.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = words("lefs")
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top_cell = layout.cell(top)
if top_cell is None:
    fail("no cell %s in %s" % (top, globals()["def"]))

# The cells read from LEF hold only their abstracts. Those are cleared and
# filled from the cell libraries by name; vias and fill made by the DEF
# reader stay.
masters = set()
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index() or cell.name.startswith("VIA"):
        continue
    masters.add(cell.name)
    cell.clear()

for library in words("gds"):
    layout.read(library)

allowed = re.compile(globals().get("allow_empty", "^$"))
empty = []
for name in sorted(masters):
    cell = layout.cell(name)
    if cell.is_empty() and not allowed.match(name):
        empty.append(name)
    elif cell.is_empty():
        print("stream_gds: %s has no layout and stays empty" % name)
if empty:
    fail("no layout for %d cells, such as %s" % (len(empty), ", ".join(empty[:5])))

# Only the design and what it instantiates go out.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()

# Every via that the DEF's wiring names must reach the GDS with its shapes.
# A via whose LEF was not read is dropped by the reader with a warning only.
not_vias = {"RECT", "MASK", "NEW", "N", "S", "E", "W", "FN", "FS", "FE", "FW", "DO", "BY", "STEP"}
used = set()
with open(globals()["def"]) as source:
    for line in source:
        for name in re.findall(r"\)\s+([A-Za-z_][\w\[\]]*)", line):
            if name not in not_vias:
                used.add(name)
lost = []
for name in sorted(used):
    cell = layout.cell("VIA_" + name)
    if cell is None or cell.bbox().empty():
        lost.append(name)
print("stream_gds: %d vias named in the DEF, %d lost" % (len(used), len(lost)))
if lost:
    fail("vias without shapes in the GDS: %s" % ", ".join(lost[:8]))

# Cut shapes per via layer, at the numbers of the platform's layer map
vias = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75}
for name, number in sorted(vias.items()):
    index = layout.find_layer(number, 0)
    count = 0
    if index is not None:
        shapes = top_cell.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
    print("stream_gds: %s (%d/0) %d shapes" % (name, number, count))

layout.write(out)
print("stream_gds: wrote %s with %d cells" % (out, layout.cells()))
