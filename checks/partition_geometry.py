# ===========================================================================
# partition_geometry.py
# Lane outlines at the top against the lane database
# ===========================================================================
#
# Run inside OpenROAD: openroad -exit -no_init -python checks/partition_geometry.py TOP_DB LANE_DB
#
# The lane's utilization and aspect are held by the lane floorplan check and
# the channels between pairs by the top floorplan check. This check holds
# what neither sees: that each lane placed at the top has the outline of the
# lane database that those figures come from.

import os
import sys

import odb

NAME   = "partition-geometry"
MASTER = "siso_lane"

results = []


def report(passed, item, detail):
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
    results.append(passed)


def finish():
    failed = results.count(False)
    print(f"{NAME}: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


if len(sys.argv) != 3:
    report(False, "run", "give the top and the lane database")
    finish()
for path in sys.argv[1:]:
    if not os.path.isfile(path):
        report(False, "run", f"no database {path}")
        finish()

top  = read_block(sys.argv[1])
lane = read_block(sys.argv[2])
dbu  = lane.getDbUnitsPerMicron()
die  = lane.getDieArea()

lanes = [inst for inst in top.getInsts() if inst.getMaster().getName() == MASTER]
report(bool(lanes), "lane instances", f"{len(lanes)} of master {MASTER} in {sys.argv[1]}")

for inst in sorted(lanes, key=lambda inst: inst.getName()):
    box  = inst.getBBox()
    same = (box.getDX(), box.getDY()) in ((die.dx(), die.dy()), (die.dy(), die.dx()))
    report(same, f"{inst.getName().replace(chr(92), '')} outline",
           f"{box.getDX() / dbu:.3f} x {box.getDY() / dbu:.3f} um ({inst.getOrient()}), "
           f"lane database {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um")

finish()
