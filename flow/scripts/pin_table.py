# ===========================================================================
# pin_table.py
# South-edge pin tables of the cluster top
# ===========================================================================
#
# Run inside OpenROAD:
#   openroad -exit -no_init -no_splash -threads 1 -python flow/scripts/pin_table.py ODB OUT.rst

import hashlib
import os
import re
import sys
import tempfile

import odb

GROUPS = (
    ("input bus",     ("sym_valid", "sym_cfg", "sym_i", "sym_q")),
    ("control group", ("rst_n", "scan_en", "test_mode", "scan_in", "clk", "scan_out")),
    ("output bus",    ("llr_valid", "llr_data")),
)
SUPPLY_TYPES = ("POWER", "GROUND")
ODB_MAGIC    = b"EHTABDAN"
REPOSITORY   = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))


def fail(message):
    sys.stderr.write(f"pin_table: {message}\n")
    sys.exit(1)


def shown_path(path):
    absolute = os.path.abspath(path)
    relative = os.path.relpath(absolute, REPOSITORY)
    if not relative.startswith(".."):
        return relative
    build = os.path.realpath(os.path.join(REPOSITORY, "build"))
    relative = os.path.relpath(os.path.realpath(path), build)
    if not relative.startswith(".."):
        return os.path.join("build", relative)
    return absolute


def port_key(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def bus_label(base, bits):
    if bits == [None]:
        return f"``{base}``"
    return f"``{base}[{max(bits)}:0]``"


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule   = "  ".join("=" * width for width in widths)
    lines  = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def series(words):
    if len(words) == 1:
        return words[0]
    return ", ".join(words[:-1]) + " and " + words[-1]


# ---------------------------------------------------------------------------
# Arguments and database
# ---------------------------------------------------------------------------

if len(sys.argv) != 3:
    fail("usage: pin_table.py ODB OUT.rst")
odb_path, out_path = sys.argv[1], sys.argv[2]

# read_db aborts the whole process on a missing or foreign file, so both
# are refused here with a message first.
if not os.path.isfile(odb_path):
    fail(f"no database {odb_path}")
try:
    with open(odb_path, "rb") as handle:
        digest = hashlib.sha256()
        head   = handle.read(len(ODB_MAGIC))
        digest.update(head)
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
except OSError as error:
    fail(f"cannot read {odb_path}: {error}")
if head != ODB_MAGIC:
    fail(f"{odb_path} is not an OpenDB database")

out_dir = os.path.dirname(os.path.abspath(out_path))
if not os.path.isdir(out_dir):
    fail(f"no folder {out_dir} for {out_path}")

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"{odb_path} holds no block")
block = chip.getBlock()
dbu   = block.getDbUnitsPerMicron()
die   = block.getDieArea()

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

pins     = {}
supplies = {}
unplaced = []

for bterm in block.getBTerms():
    name  = bterm.getName()
    boxes = []
    for bpin in bterm.getBPins():
        if bpin.getPlacementStatus() in ("NONE", "UNPLACED"):
            continue
        boxes.extend(bpin.getBoxes())
    if not boxes:
        unplaced.append(name)
        continue

    if bterm.getSigType() in SUPPLY_TYPES:
        supplies[name] = sorted({box.getTechLayer().getName() for box in boxes}), len(boxes)
        continue

    x_min = min(box.xMin() for box in boxes)
    x_max = max(box.xMax() for box in boxes)
    y_min = min(box.yMin() for box in boxes)
    y_max = max(box.yMax() for box in boxes)
    if y_min == die.yMin():
        edge = "south"
    elif y_max == die.yMax():
        edge = "north"
    elif x_min == die.xMin():
        edge = "west"
    elif x_max == die.xMax():
        edge = "east"
    else:
        edge = "inside"
    pins[name] = {
        "layer": "/".join(sorted({box.getTechLayer().getName() for box in boxes})),
        "x": (x_min + x_max) / 2 / dbu,
        "y": (y_min + y_max) / 2 / dbu,
        "edge": edge,
    }

if unplaced:
    fail(f"{len(unplaced)} port(s) without a placed pin: {' '.join(sorted(unplaced))}")

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

bits = {}
for name in pins:
    base, bit = port_key(name)
    bits.setdefault(base, []).append(bit)

grouped = {base for _, bases in GROUPS for base in bases}
strays  = sorted(base for base in bits if base not in grouped)
missing = [base for base in grouped if base not in bits]
if strays:
    fail(f"ports in no pin group: {' '.join(strays)}")
if missing:
    fail(f"pin groups name ports that the database lacks: {' '.join(sorted(missing))}")
for base, indices in bits.items():
    if indices == [None]:
        continue
    if None in indices or sorted(indices) != list(range(len(indices))):
        fail(f"bus {base} is not numbered 0 to {len(indices) - 1}")
    bits[base] = sorted(indices)

# ---------------------------------------------------------------------------
# Fragment
# ---------------------------------------------------------------------------

lines = [
    f".. Generated by flow/scripts/pin_table.py from {shown_path(odb_path)}. Do not edit by hand.",
    f".. Database sha256 {digest.hexdigest()[:16]}, block {block.getName()}, "
    f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um.",
    "",
]

south_count = 0
for title, bases in GROUPS:
    names = []
    for base in bases:
        names.extend(base if bit is None else f"{base}[{bit}]" for bit in bits[base])
    south = [name for name in names if pins[name]["edge"] == "south"]
    south_count += len(south)

    labels = series([bus_label(base, bits[base]) for base in bases])
    if len(south) == len(names):
        lines.append(f"The {title} ({labels}) has {len(south)} pins on the south edge, listed below in bit order.")
    else:
        lines.append(f"The {title} ({labels}) has {len(south)} of its {len(names)} pins on the south edge, "
                     f"listed below in bit order. Its other pins are listed after the groups.")
    lines.append("")
    rows = [(f"``{name}``", pins[name]["layer"], f"{pins[name]['x']:.3f}") for name in south]
    lines.extend(simple_table(("Port", "Layer", "x (um)"), rows))
    lines.append("")

elsewhere = sorted((name for name in pins if pins[name]["edge"] != "south"), key=port_key)
if elsewhere:
    lines.append("The signal pins below are not on the south edge.")
    lines.append("")
    rows = [(f"``{name}``", pins[name]["edge"], pins[name]["layer"],
             f"{pins[name]['x']:.3f}", f"{pins[name]['y']:.3f}") for name in elsewhere]
    lines.extend(simple_table(("Port", "Edge", "Layer", "x (um)", "y (um)"), rows))
    lines.append("")
else:
    lines.append("No signal pin lies off the south edge.")
    lines.append("")

elsewhere_text = str(len(elsewhere)) if elsewhere else "none"
lines.append(f"The database has {len(pins)} signal ports, each with a placed pin, "
             f"{south_count} on the south edge and {elsewhere_text} elsewhere.")
if supplies:
    supply_words = [f"``{name}`` ({count} shapes on {'/'.join(layers)})" for name, (layers, count) in sorted(supplies.items())]
    lines.append(f"The supply ports {series(supply_words)} lie over the die and are not counted.")

# Written aside and moved into place, so that a failed run leaves no part
# of a table behind.
handle, temporary = tempfile.mkstemp(dir=out_dir, prefix=".pin_table.")
with os.fdopen(handle, "w") as fragment:
    fragment.write("\n".join(lines) + "\n")
os.chmod(temporary, 0o644)
os.replace(temporary, out_path)
print(f"pin_table: {len(pins)} signal pins, {south_count} on the south edge, written to {out_path}")
