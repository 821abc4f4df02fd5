# ===========================================================================
# lane_feed_points.py
# Lane supply feed points under the top's M6 straps
# ===========================================================================
#
# Run inside OpenROAD:
#   openroad -exit -no_init -python flow/scripts/lane_feed_points.py LANE_ODB TOP_ODB [INSTANCE]

import sys

import odb

FEED_INSET_UM = 0.012
SUPPLIES      = ("VDD", "VSS")


def fail(message):
    print(f"lane_feed_points: {message}")
    sys.exit(1)


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        fail(f"no block in {path}")
    return block


def strap_boxes(block, net_name, layer_name):
    net = block.findNet(net_name)
    if net is None:
        fail(f"no net {net_name} in {block.getName()}")
    boxes = []
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and wire.getTechLayer().getName() == layer_name:
                boxes.append(wire)
    return boxes


# ---------------------------------------------------------------------------
# Lane straps and top straps over one lane
# ---------------------------------------------------------------------------

lane_path, top_path = sys.argv[1], sys.argv[2]
instance_name = sys.argv[3] if len(sys.argv) > 3 else "g_lane[0].u_lane"

lane = read(lane_path)
top  = read(top_path)
dbu  = lane.getDbUnitsPerMicron()
lane_height = lane.getDieArea().dy()

matches  = [inst for inst in top.getInsts() if inst.getName().replace("\\", "") == instance_name]
instance = matches[0] if matches else None
if instance is None:
    fail(f"no instance {instance_name} in {top_path}")
if instance.getOrient() not in ("R0", "MY"):
    fail(f"{instance_name} is placed {instance.getOrient()}; only R0 and MY keep the lane's y axis")
box = instance.getBBox()

# A top strap over the lane's edge rows, beyond the ends of its M5 straps,
# feeds nothing.
sources = {}
for supply in SUPPLIES:
    straps  = [wire for wire in strap_boxes(lane, supply, "M5") if wire.yMax() - wire.yMin() > lane_height // 2]
    columns = sorted({wire.xMax() - round(FEED_INSET_UM * dbu) for wire in straps})
    bottom  = max((wire.yMin() for wire in straps), default=0)
    top_end = min((wire.yMax() for wire in straps), default=0)
    rows = sorted({(wire.yMin() + wire.yMax()) // 2 - box.yMin()
                   for wire in strap_boxes(top, supply, "M6")
                   if wire.xMax() > box.xMin() and wire.xMin() < box.xMax()
                   and bottom < (wire.yMin() + wire.yMax()) // 2 - box.yMin() < top_end})
    if not columns or not rows:
        fail(f"{supply}: {len(columns)} lane straps on M5, {len(rows)} top straps on M6 over {instance_name}")
    sources[supply] = [[(x / dbu, y / dbu) for y in rows] for x in columns]
    print(f"# {supply}: {len(columns)} M5 straps x {len(rows)} M6 straps = {len(columns) * len(rows)} points")

# ---------------------------------------------------------------------------
# TOML lines
# ---------------------------------------------------------------------------

for supply in SUPPLIES:
    print(f"sources.{supply} = [")
    for column in sources[supply]:
        print("  " + ", ".join(f'["M5", {x:.3f}, {y:.3f}]' for x, y in column) + ",")
    print("]")
