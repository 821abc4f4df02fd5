# ===========================================================================
# scan_flush.py
# Scan shift simulation through every chain of a database
# ===========================================================================

import argparse
import glob
import os
import re
import shutil

import cell_models
from verdict import Verdict

CHECKS_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT       = os.path.dirname(CHECKS_DIR)
NAME       = "scan-flush"
INVERTING  = {"flop", "inverter"}
THREADS    = 4
SHIFT_NS   = 10.0

verdict = Verdict(NAME)


# ---------------------------------------------------------------------------
# Database, netlist and traced chains
# ---------------------------------------------------------------------------

class Level:
    """One database: its netlist, its traced chains and its chain order."""

    def __init__(self, database, work):
        self.database = database
        self.netlist  = os.path.join(work, "netlist.v")
        self.traced   = {}
        self.broken   = {}
        self.expected = {}
        self.order    = read_order(os.path.join(os.path.dirname(database), "scan_chains.txt"))

        os.makedirs(work, exist_ok=True)
        trace = os.path.join(work, "chains.trace")
        environment = dict(os.environ, CHECK_ODB=database, CHECK_NETLIST=self.netlist, CHECK_TRACE=trace)
        verdict.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1",
                     os.path.join(CHECKS_DIR, "scan_trace.tcl")],
                    os.path.join(work, "openroad.log"), 900, environment)

        with open(trace) as handle:
            for line in handle:
                fields = line.split()
                if fields[0] == "design":
                    self.module = fields[1]
                    continue
                chain = int(fields[1])
                if fields[2] == "broken":
                    self.broken[chain] = " ".join(fields[3:])
                else:
                    self.traced.setdefault(chain, []).append(fields[2:])
        self.chains = sorted(set(self.traced) | set(self.broken))


def read_order(path):
    if not os.path.isfile(path):
        return None
    order = {}
    with open(path) as handle:
        for line in handle:
            chain, name = line.split()
            order.setdefault(int(chain), []).append(name.replace("\\", ""))
    return order


# ---------------------------------------------------------------------------
# Expected delay and inversion of each chain
# ---------------------------------------------------------------------------

def own_stages(level, chain):
    stages = level.traced.get(chain, [])
    flops  = [stage[1].replace("\\", "") for stage in stages if stage[0] == "flop"]
    blocks = [[stage[1].replace("\\", "")] + stage[2:] for stage in stages if stage[0] == "block"]
    return stages, flops, blocks


def expect_chain(level, chain, blocks_by_master):
    """Length and inversion of a chain, or None, checked against the chain order."""
    if chain not in level.expected:
        level.expected[chain] = trace_chain(level, chain, blocks_by_master)
    return level.expected[chain]


def trace_chain(level, chain, blocks_by_master):
    if chain in level.broken:
        verdict.report(False, f"{level.module} chain {chain} trace", level.broken[chain])
        return None

    stages, flops, blocks = own_stages(level, chain)
    length = len(flops)
    invert = sum(stage[0] in INVERTING for stage in stages) % 2

    # Chain k of each block, in stitched order
    lanes = []
    for instance, master, index in blocks:
        inner = blocks_by_master.get(master)
        if inner is None:
            verdict.report(False, f"{level.module} chain {chain} trace",
                           f"no netlist for block {instance} ({master})")
            return None
        expected = expect_chain(inner, int(index), {})
        if expected is None:
            return None
        length += expected[0]
        invert ^= expected[1]
        lanes.append((instance, int(index)))

    if blocks:
        numbers = [int(re.search(r"(\d+)", instance).group(1)) for instance, _ in lanes]
        last    = max(position for position, stage in enumerate(stages) if stage[0] == "block")
        spine   = all(stage[0] != "flop" for stage in stages[:last])
        ordered = numbers == list(range(len(numbers))) and all(index == chain for _, index in lanes)
        verdict.report(ordered and spine, f"{level.module} chain {chain} order",
                       f"{', '.join(f'{name} chain {index}' for name, index in lanes)}, then {len(flops)} own flops")

    if level.order is not None:
        listed = [name for name in level.order.get(chain, []) if name not in {instance for instance, _ in lanes}]
        same   = listed == flops
        verdict.report(same, f"{level.module} chain {chain} trace",
                       f"{len(flops)} own flops traced, {len(listed)} in the chain order"
                       + ("" if same else ", order differs"))
        if not same:
            return None
    return length, invert


# ---------------------------------------------------------------------------
# Cut chain for the demonstration
# ---------------------------------------------------------------------------

def cut_chain(level, where, copy):
    """Ties the scan input of one flop low in a copy of the netlist."""
    chain, position = (int(value) for value in where.split(":"))
    flops = own_stages(level, chain)[1]
    if not 0 <= position < len(flops):
        verdict.cannot_run(f"chain {chain} has no flop {position}")
    instance = flops[position]
    netlist  = level.netlist
    with open(netlist) as handle:
        text = handle.read()
    escaped = "\\" + instance + " " if re.search(r"[^\w]", instance) else instance + " "
    start   = text.find(" " + escaped)
    if start < 0:
        verdict.cannot_run(f"no instance {instance} in {netlist}")
    end     = text.index(";", start)
    cell    = re.sub(r"\.SI\([^;]*?\)(?=[,)\s])", ".SI(1'b0)", text[start:end], count=1)
    with open(copy, "w") as handle:
        handle.write(text[:start] + cell + text[end:])
    print(f"cut: chain {chain} flop {position}, {instance}, takes 1'b0 on SI in {copy}")


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a database.")
    parser.add_argument("database", help="placed or later database of the level")
    parser.add_argument("--block", action="append", default=[], metavar="DATABASE",
                        help="database of a hardened block that the level instantiates")
    parser.add_argument("--work", required=True, help="folder for netlists, models and logs")
    parser.add_argument("--cut", metavar="CHAIN:POSITION",
                        help="simulate a copy in which that flop of the chain takes a low scan input")
    parser.add_argument("--early-enable", type=float, metavar="NS",
                        help="after the flush, drop scan_en and run the clock at a period of NS ns around it")
    arguments = parser.parse_args()

    for tool in ("openroad", "verilator"):
        if shutil.which(tool) is None:
            verdict.cannot_run(f"{tool} is not on PATH")
    for database in [arguments.database] + arguments.block:
        if not os.path.isfile(database):
            verdict.cannot_run(f"no database {database}")
    if arguments.early_enable is not None and not 0 < arguments.early_enable < SHIFT_NS:
        verdict.cannot_run(f"--early-enable {arguments.early_enable} is not between 0 and {SHIFT_NS:g} ns")

    work   = os.path.abspath(arguments.work)
    level  = Level(arguments.database, os.path.join(work, "level"))
    blocks = {}
    for position, database in enumerate(arguments.block):
        block = Level(database, os.path.join(work, f"block{position}"))
        blocks[block.module] = block
    print(f"database: {arguments.database} ({level.module}, {len(level.chains)} chains)")

    if not level.chains:
        verdict.cannot_run("no scan_out port")
    expected = {chain: expect_chain(level, chain, blocks) for chain in level.chains}
    if any(value is None for value in expected.values()):
        verdict.finish()

    netlist = level.netlist
    if arguments.cut:
        netlist = os.path.join(work, "netlist_cut.v")
        cut_chain(level, arguments.cut, netlist)

    try:
        models = cell_models.write_models(os.path.join(work, "models"), primitives=False)
    except FileNotFoundError as error:
        verdict.cannot_run(str(error))
    memories = sorted(glob.glob(os.path.join(ROOT, "rtl/models/*.sv")))
    sources  = [os.path.join(CHECKS_DIR, "scan_flush_tb.sv"), netlist] \
             + [block.netlist for block in blocks.values()] + memories + models

    # Verilator, as Icarus took over 20 minutes for the top's 7,600 cycles
    objects = os.path.join(work, "verilator")
    verilator = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--Mdir", objects, "-o", "scan_flush",
                 "--top-module", "scan_flush_tb", f"-DSCAN_DUT={level.module}",
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN"]
    verdict.run(verilator + sources, os.path.join(work, "verilator.log"), 1800)

    plusargs = []
    for chain, (length, invert) in expected.items():
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={invert}"]
    if arguments.early_enable is not None:
        plusargs.append(f"+early_enable={arguments.early_enable}")
        print(f"early enable: scan_en falls after the flush, with the clock at a period of {arguments.early_enable:g} ns")
    log = os.path.join(work, "simulation.log")
    verdict.run([os.path.join(objects, "scan_flush")] + plusargs, log, 600)

    seen       = {}
    enable     = None
    violations = []
    with open(log) as handle:
        for line in handle:
            match = re.match(r"CHAIN (\d+) length (\d+) invert (\d+) mismatches (\d+) first (-?\d+) pulse_delay (-?\d+)", line)
            if match:
                seen[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            match = re.match(r"SCAN_ENABLE changes (\d+) violations (\d+)", line)
            if match:
                enable = [int(value) for value in match.groups()]
            if line.startswith("SCAN_ENABLE violation: "):
                violations.append(line.split(": ", 1)[1].strip())

    for chain, (length, invert) in expected.items():
        if chain not in seen:
            verdict.report(False, f"chain {chain} flush", f"no result line in {log}")
            continue
        _, _, mismatches, first, delay = seen[chain]
        polarity = "inverted" if invert else "true"
        pulse    = f"pulse after {delay} cycles" if delay >= 0 else "no pulse"
        verdict.report(mismatches == 0 and delay == length, f"chain {chain} flush",
                       f"{length} flops, {polarity} at scan_out, {pulse}, {mismatches} wrong bits"
                       + (f" from cycle {first}" if mismatches else ""))

    if enable is None:
        verdict.report(False, "scan enable timing", f"no result line in {log}")
    else:
        changes, count = enable
        verdict.report(count == 0 and not violations, "scan enable timing",
                       f"scan_en or test_mode changes after the first edge {changes}, "
                       f"changes with clock edges under {SHIFT_NS:g} ns apart {count}"
                       + "".join(f"; {violation}" for violation in violations))
    verdict.finish()


if __name__ == "__main__":
    main()
