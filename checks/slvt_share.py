# ===========================================================================
# slvt_share.py
# SLVT share of the standard cells of each level
# ===========================================================================
#
# Run inside OpenROAD: openroad -exit -no_init -python checks/slvt_share.py DB [DB ...]

import os
import re
import sys

import odb

NAME       = "slvt-share"
MOST_SLVT  = 28.0
FLAVOUR    = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SUPPLIES   = ("POWER", "GROUND")

results = []


def report(passed, item, detail):
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
    results.append(passed)


def logic_cell(master):
    """A standard cell with a signal pin; taps, fillers and decaps have none."""
    return not master.isBlock() and any(mterm.getSigType() not in SUPPLIES for mterm in master.getMTerms())


def share(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block  = database.getChip().getBlock()
    counts = {"R": 0, "L": 0, "SL": 0}
    others = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if not logic_cell(master):
            continue
        match = FLAVOUR.search(master.getName())
        if match:
            counts[match.group(1)] += 1
        else:
            others.add(master.getName())

    total = sum(counts.values())
    if others or total == 0:
        report(False, block.getName(), f"{total} cells of known flavour, unknown masters {sorted(others)[:5]}")
        return
    slvt = 100.0 * counts["SL"] / total
    report(slvt <= MOST_SLVT, block.getName(),
           f"SLVT {slvt:.1f}% of {total} cells, at most {MOST_SLVT:.0f}% "
           f"(LVT {100.0 * counts['L'] / total:.1f}%, RVT {100.0 * counts['R'] / total:.1f}%), {path}")


paths = sys.argv[1:]
if not paths:
    report(False, "run", "no database given")
for path in paths:
    if os.path.isfile(path):
        share(path)
    else:
        report(False, "run", f"no database {path}")

failed = results.count(False)
print(f"{NAME}: {len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed or not results else 0)
