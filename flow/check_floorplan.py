# ===========================================================================
# check_floorplan.py
# Lane floorplan, pin, layer and scan targets
# ===========================================================================
#
# Run inside OpenROAD: openroad -python -exit flow/check_floorplan.py DB [CONFIG]

import os
import re
import sys

import odb

UTILIZATION  = (48.0, 56.0)
ASPECT       = (0.9, 1.1)
PIN_LAYER    = "M4"
TOP_LAYER    = "M5"
MACRO_COUNT  = 6
CHAIN_COUNT  = 4
BUFFER_NAMES = ("BUF", "HB")

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def flow_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def overlaps(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


def is_buffer(inst):
    return inst.getMaster().getName().startswith(BUFFER_NAMES)


def scan_loads(net):
    """Scan inputs and scan output ports that a net reaches, through any buffers."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI":
            found.append(inst)
        elif is_buffer(inst):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet():
                    found += scan_loads(output.getNet())
    found += [bterm for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
    return found


# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

database_path = sys.argv[1]
config_path   = sys.argv[2] if len(sys.argv) > 2 else "flow/siso_lane/config.mk"

for path in (database_path, config_path):
    if not os.path.isfile(path):
        print(f"FAIL check_floorplan: {path} does not exist")
        sys.exit(1)

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block    = database.getChip().getBlock()
dbu      = block.getDbUnitsPerMicron()
die      = block.getDieArea()
core     = block.getCoreArea()
settings = flow_settings(config_path)

insts  = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells  = [inst for inst in insts if not inst.getMaster().isBlock()]

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------

width  = die.dx() / dbu
height = die.dy() / dbu
report("aspect", ASPECT[0] <= width / height <= ASPECT[1],
       f"{width:.2f} x {height:.2f} um, ratio {width / height:.3f}")

area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts)
utilization = 100.0 * area / (core.dx() * core.dy())
report("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
       f"{utilization:.1f}% of the core, {len(cells)} cells and {len(macros)} macros")

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

report("macro count", len(macros) == MACRO_COUNT, f"{len(macros)} macros")

for inst in macros:
    box  = inst.getBBox()
    name = inst.getName()
    inside = (box.xMin() >= die.xMin() and box.yMin() >= die.yMin()
              and box.xMax() <= die.xMax() and box.yMax() <= die.yMax())
    report(f"macro inside die {name}", inside and inst.isPlaced(),
           f"({box.xMin() / dbu:.2f} {box.yMin() / dbu:.2f}) ({box.xMax() / dbu:.2f} {box.yMax() / dbu:.2f})"
           f" {inst.getPlacementStatus()}")
    report(f"macro west edge {name}", box.xMin() == die.xMin(),
           f"x {box.xMin() / dbu:.3f} um against the die's {die.xMin() / dbu:.3f}")

    pin_x = {inst.getITerm(mterm).getBBox().xMax()
             for mterm in inst.getMaster().getMTerms()
             if mterm.getSigType() not in ("POWER", "GROUND")}
    facing = pin_x == {box.xMax()}
    report(f"macro pins face east {name}", facing,
           f"orientation {inst.getOrient()}, pin edges at x {sorted(x / dbu for x in pin_x)}")

    halo = inst.getTransformedHalo() if inst.getHalo() else None
    report(f"macro keep-out {name}", halo is not None and halo.xMax() > 0 and halo.yMin() > 0 and halo.yMax() > 0,
           "none" if halo is None else
           f"west {halo.xMin() / dbu:.2f} south {halo.yMin() / dbu:.2f} east {halo.xMax() / dbu:.2f} north {halo.yMax() / dbu:.2f} um")

    blocked = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), box)]
    report(f"no rows under {name}", not blocked, f"{len(blocked)} rows overlap")

columns = {inst.getBBox().xMin() for inst in macros}
spans   = sorted((inst.getBBox().yMin(), inst.getBBox().yMax()) for inst in macros)
apart   = all(upper[0] >= lower[1] for lower, upper in zip(spans, spans[1:]))
report("macro column", len(columns) == 1 and apart,
       f"{len(columns)} distinct x, {'no' if apart else 'some'} vertical overlap")

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

signal_pins = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
for bterm in signal_pins:
    boxes = [(box.getTechLayer().getName(), box) for pin in bterm.getBPins() for box in pin.getBoxes()]
    east  = bool(boxes) and all(box.xMax() == die.xMax() and layer == PIN_LAYER for layer, box in boxes)
    where = ", ".join(f"{layer} ({box.xMin() / dbu:.2f} {box.yMin() / dbu:.2f})" for layer, box in boxes)
    report(f"pin {bterm.getName()}", east, where or "not placed")

clock = block.findBTerm("clk")
if clock and clock.getBPins():
    clock_y = clock.getBPins()[0].getBBox().yCenter()
    offset  = abs(clock_y - die.yCenter()) / die.dy()
    report("clock pin in the middle", offset < 0.05, f"{100 * offset:.1f}% of the height from the middle")
else:
    report("clock pin in the middle", False, "clk not placed")

for bterm in block.getBTerms():
    if bterm.getSigType() not in ("POWER", "GROUND"):
        continue
    layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
    report(f"supply pins {bterm.getName()}", layers == {TOP_LAYER}, f"on {sorted(layers) or 'nothing'}")

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

report("flow routing layers",
       settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == TOP_LAYER,
       f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')}, MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}")

top_level = block.getTech().findLayer(TOP_LAYER).getRoutingLevel()
high = set()
for net in block.getNets():
    levels = []
    if net.getWire() is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            levels.append(decoder.getLayer().getRoutingLevel())
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                via = shape.getTechVia() or shape.getBlockVia()
                levels.append(via.getTopLayer().getRoutingLevel())
            else:
                levels.append(shape.getTechLayer().getRoutingLevel())
    if any(level > top_level for level in levels):
        high.add(net.getName())
report("nothing above M5", not high, f"{len(high)} nets with wires above {TOP_LAYER}")

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

plain = [inst.getName() for inst in cells if inst.getMaster().getName().startswith(("DFF", "DHL", "DLL", "SDFL"))]
scan  = [inst for inst in cells if inst.getMaster().getName().startswith("SDFH")]
report("scan flops", scan and not plain,
       f"{len(scan)} SDFH, {len(plain)} other flops or latches{': ' + ', '.join(plain[:3]) if plain else ''}")

scan_en = block.findBTerm("scan_en").getNet()
enables = set()
for inst in scan:
    net = inst.findITerm("SE").getNet()
    while net is not None and net != scan_en:
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not is_buffer(drivers[0]):
            net = None
            break
        net = next(iterm.getNet() for iterm in drivers[0].getITerms() if iterm.isInputSignal())
    if net is None:
        enables.add(inst.getName())
report("scan enables", not enables, f"{len(enables)} scan flops not enabled by scan_en")

seen = set()
for chain in range(CHAIN_COUNT):
    port = block.findBTerm(f"scan_in[{chain}]")
    net  = port.getNet() if port else None
    length, end = 0, None
    while net is not None:
        loads = scan_loads(net)
        if len(loads) != 1:
            end = f"{len(loads)} scan loads after {length} flops"
            break
        load = loads[0]
        if isinstance(load, odb.dbBTerm):
            end = load.getName()
            break
        if load.getName() in seen:
            end = f"{load.getName()} reached twice"
            break
        seen.add(load.getName())
        length += 1
        net = load.findITerm("QN").getNet()
    report(f"scan chain {chain}", end == f"scan_out[{chain}]", f"{length} flops, ends at {end}")

report("every flop on a chain", len(seen) == len(scan), f"{len(seen)} of {len(scan)} scan flops on chains")

print(f"{'FAIL' if failures else 'PASS'} check_floorplan: {len(failures)} failed")
sys.exit(1 if failures else 0)
