# ===========================================================================
# layout_picture.py
# Headless KLayout picture of a routed GDS
# ===========================================================================
# klayout -zz -r layout_picture.py -rd gds=IN.gds -rd png=OUT.png -rd width=PIXELS [-rd lef_dir=DIR]

import os
import re
import sys

import numpy
import pya


def fail(message):
    sys.stderr.write("layout_picture: %s\n" % message)
    sys.exit(1)


# ---------------------------------------------------------------------------
# Arguments
# ---------------------------------------------------------------------------

arguments = globals()
for name in ("gds", "png", "width"):
    if not arguments.get(name):
        fail("missing -rd %s=..." % name)

gds_file = arguments["gds"]
png_file = arguments["png"]
try:
    width = int(arguments["width"])
except ValueError:
    fail("width '%s' is not a number of pixels" % arguments["width"])
if width < 16:
    fail("width %d is too small" % width)

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
lef_dir = arguments.get("lef_dir") or os.path.join(flow_home, "platforms/asap7/lef")

# A failed run leaves no picture behind, so make never keeps a stale one.
if os.path.exists(png_file):
    os.remove(png_file)

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

if not os.path.isfile(gds_file):
    fail("no GDS at %s" % gds_file)

layout = pya.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail("cannot read %s: %s" % (gds_file, error))

tops = layout.top_cells()
if len(tops) != 1:
    fail("%s has %d top cells, expected one" % (gds_file, len(tops)))
top = tops[0]
die = top.bbox()
if die.empty() or die.width() <= 0 or die.height() <= 0:
    fail("top cell %s of %s is empty" % (top.name, gds_file))

# ---------------------------------------------------------------------------
# Pixel grid
# ---------------------------------------------------------------------------

margin = max(die.width(), die.height()) // 100
frame = die.enlarged(margin, margin)
step = -(-frame.width() // width)
height = -(-frame.height() // step)
origin = frame.p1


# Deep regions keep the eight lanes as one cell, which makes the supply
# split several times faster than on flat shapes.
store = pya.DeepShapeStore()
store.threads = 1


def shapes(number, datatype, skipped=()):
    index = layout.find_layer(number, datatype)
    if index is None:
        return None
    found = top.begin_shapes_rec(index)
    for pattern in skipped:
        found.unselect_cells(pattern)
    region = pya.Region(found, store)
    region.merged_semantics = False
    return None if region.is_empty() else region


def coverage(region):
    area = region.rasterize(origin, pya.Vector(step, step), width, height)
    return numpy.flipud(numpy.clip(numpy.array(area) / float(step * step), 0.0, 1.0))


# ---------------------------------------------------------------------------
# Layer styles
# ---------------------------------------------------------------------------

# GDS numbers from the platform's KLayout layer properties (asap7.lyp).
# Each layer is blended by its share of the pixel times gain, up to its
# opacity. Thin wires fill little of a pixel, hence the gain above one.
cell_layers = [(100, 0, "BOUNDARY"), (19, 0, "M1")]
filler_cells = ("FILLER*", "DECAP*", "TAPCELL*")
styles = [
    # layer  name    colour               wire   opacity
    (20, 0, "M2",  (0.20, 0.45, 0.85),  0.018, 0.45),
    (30, 0, "M3",  (0.10, 0.60, 0.25),  0.018, 0.55),
    (40, 0, "M4",  (0.92, 0.55, 0.05),  0.024, 0.70),
    (50, 0, "M5",  (0.55, 0.22, 0.70),  0.024, 0.75),
    (60, 0, "M6",  (0.00, 0.62, 0.66),  0.032, 0.85),
    (70, 0, "M7",  (0.85, 0.15, 0.12),  0.032, 0.85),
    (80, 0, "M8",  (0.45, 0.40, 0.30),  0.040, 0.85),
    (90, 0, "M9",  (0.30, 0.30, 0.35),  0.040, 0.85),
]
gain = 3.0
cell_colour = (0.80, 0.72, 0.56)
cell_opacity = 0.60
supply_opacity = 0.10
lane_colour = (0.0, 0.0, 0.0)
sram_colour = (0.75, 0.0, 0.42)

# Supply shapes are the straps, at least three wires wide, and the M2
# followpins, which are wire width but run for whole rows. Any shape that
# touches them is on the same net and goes with them.
strap_factor = 3
rail_length = 10.0

# ---------------------------------------------------------------------------
# Blending
# ---------------------------------------------------------------------------

picture = numpy.ones((height, width, 3))
drawn = []


def blend(share, colour, opacity):
    alpha = (opacity * share)[:, :, None]
    picture[:] = picture * (1.0 - alpha) + numpy.array(colour) * alpha


# The cell boundary stands for the cells where the GDS has one, M1 otherwise.
# Fillers, decaps and taps fill every row, so they are left out to show
# where the logic sits.
for number, datatype, name in cell_layers:
    region = shapes(number, datatype, filler_cells)
    if region is not None:
        blend(coverage(region), cell_colour, cell_opacity)
        drawn.append(name)
        break

for number, datatype, name, colour, wire, opacity in styles:
    region = shapes(number, datatype)
    if region is None:
        continue
    supply = region.with_bbox_min(int(round(strap_factor * wire / layout.dbu)), None, False)
    if name == "M2":
        supply += region.with_bbox_max(int(round(rail_length / layout.dbu)), None, False)
    signal = region.not_interacting(supply) if not supply.is_empty() else region
    if not supply.is_empty():
        blend(coverage(supply), colour, supply_opacity)
    if not signal.is_empty():
        blend(numpy.clip(gain * coverage(signal), 0.0, 1.0), colour, opacity)
    drawn.append(name)

if not drawn:
    fail("%s has no shapes on the cell or routing layers" % gds_file)

# ---------------------------------------------------------------------------
# Partition and macro frames
# ---------------------------------------------------------------------------

# The SRAM cells are empty in the GDS, so their boxes come from the SIZE
# line of the platform LEF, placed with each instance's transform.
def lef_size(cell_name):
    path = os.path.join(lef_dir, cell_name + ".lef")
    if not os.path.isfile(path):
        return None
    with open(path) as lef:
        text = lef.read()
    match = re.search(r"MACRO\s+%s\b.*?\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(cell_name),
                      text, re.S)
    if not match:
        return None
    return pya.DBox(0, 0, float(match.group(1)), float(match.group(2))).to_itype(layout.dbu)


def instance_boxes(cell_name):
    cell = layout.cell(cell_name)
    if cell is None or cell.cell_index() == top.cell_index():
        return []
    box = cell.bbox()
    if box.empty():
        box = lef_size(cell_name)
        if box is None:
            print("layout_picture: %s has no layout and no LEF size, not outlined" % cell_name)
            return []
    boxes = []
    found = top.begin_instances_rec()
    found.targets = [cell.cell_index()]
    while not found.at_end():
        boxes.append(box.transformed(found.trans() * found.inst_trans()))
        found.next()
    return boxes


def outline(box, colour, thickness):
    left = int(round((box.left - origin.x) / step))
    right = int(round((box.right - origin.x) / step)) - 1
    top_row = height - int(round((box.top - origin.y) / step))
    bottom_row = height - 1 - int(round((box.bottom - origin.y) / step))
    left, right = max(left, 0), min(right, width - 1)
    top_row, bottom_row = max(top_row, 0), min(bottom_row, height - 1)
    inner = thickness - 1
    picture[top_row:top_row + thickness, left:right + 1] = colour
    picture[bottom_row - inner:bottom_row + 1, left:right + 1] = colour
    picture[top_row:bottom_row + 1, left:left + thickness] = colour
    picture[top_row:bottom_row + 1, right - inner:right + 1] = colour


srams = instance_boxes("fakeram7_64x28") + instance_boxes("fakeregfile_64x64")
lanes = instance_boxes("siso_lane")
for box in srams:
    outline(box, sram_colour, 2)
for box in lanes:
    outline(box, lane_colour, 3)

# ---------------------------------------------------------------------------
# PNG
# ---------------------------------------------------------------------------

pixels = (numpy.clip(picture, 0.0, 1.0) * 255.0 + 0.5).astype(numpy.uint32)
packed = 0xff000000 | (pixels[:, :, 0] << 16) | (pixels[:, :, 1] << 8) | pixels[:, :, 2]
buffer = pya.PixelBuffer(width, height)
for row, values in enumerate(packed.tolist()):
    for column, value in enumerate(values):
        buffer.set_pixel(column, row, value)

os.makedirs(os.path.dirname(os.path.abspath(png_file)), exist_ok=True)
partial = png_file + ".part"
buffer.write_png(partial)
os.replace(partial, png_file)
print("layout_picture: %s %d x %d, layers %s, %d partitions, %d SRAM macros"
      % (png_file, width, height, " ".join(drawn), len(lanes), len(srams)))
