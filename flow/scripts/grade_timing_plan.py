#!/usr/bin/env python3
# ===========================================================================
# grade_timing_plan.py
# Failing endpoints of one level by class
# ===========================================================================
#
# Usage:
#   python3 flow/scripts/grade_timing_plan.py --level siso_lane|siso_cluster SETUP_OR_HOLD.tsv
#
# The file is the endpoint listing of grade_timing_plan.tcl. A path is
# placed by the instance path of its startpoint and endpoint. A path that
# crosses from one lane unit into another belongs to the unit that
# captures it, and the crossings are listed under the class table.

import argparse
import re
import sys
from collections import defaultdict

MACROS = ("fakeram7_64x28", "fakeregfile_64x64")

# Lane units by instance name (siso_lane.sv)
LANE_UNITS = {
    "u_forward_bmu":  "bmu",
    "u_backward_bmu": "bmu",
    "u_warmup_bmu":   "bmu",
    "u_forward_acs":  "acs",
    "u_backward_acs": "acs",
    "u_warmup_acs":   "acs",
    "u_llr":          "llr",
    "u_window_ctrl":  "window",
}
LANE_CLASSES = (
    ("bmu",        "branch-metric units (siso_bmu)"),
    ("acs",        "add-compare-select recursions (siso_acs)"),
    ("llr",        "LLR unit (siso_llr)"),
    ("sram_read",  "SRAM read paths (from a macro)"),
    ("sram_write", "SRAM write paths (into a macro)"),
    ("window",     "window control (siso_window_ctrl)"),
    ("ports",      "ports"),
    ("other",      "other"),
)

# Spine instances of each lane slice (siso_cluster.sv). The bus begins and
# ends at the south input and output registers, which sit at the top. The
# south reset register is no bus station, so its fan-out to the stations'
# synchronous resets is listed under other.
STATIONS = ("u_scaler", "u_pair_in", "u_lane_in", "u_clip_station", "u_pair_out", "u_align")
SOUTH_INPUT  = re.compile(r"beat_\w+(\[\d+\])?\$\S*")
SOUTH_OUTPUT = re.compile(r"llr_(valid|data)(\[\d+\])?\$\S*")
CLUSTER_CLASSES = (
    ("parser_scaler", "parser to scaler"),
    ("bus_hops",      "bus hops"),
    ("ports",         "ports"),
    ("lane_view",     "lane-view arcs"),
    ("other",         "other"),
)


def fail(message):
    sys.stderr.write(f"grade_timing_plan: {message}\n")
    sys.exit(1)


def instance_of(pin, cell):
    if cell == "port":
        return ""
    return pin.rsplit("/", 1)[0]


def lane_unit(instance):
    return LANE_UNITS.get(re.split(r"[./]", instance, 1)[0], "")


def lane_class(start, start_cell, end, end_cell):
    if start_cell == "port" or end_cell == "port":
        return "ports", ""
    if start_cell in MACROS:
        return "sram_read", ""
    if end_cell in MACROS:
        return "sram_write", ""
    start_unit = lane_unit(instance_of(start, start_cell))
    end_unit   = lane_unit(instance_of(end, end_cell))
    if end_unit:
        crossing = "" if start_unit == end_unit else re.split(r"[./]", start, 1)[0]
        return end_unit, crossing
    return "other", ""


def spine_station(instance):
    module = instance.split("/", 1)[0]
    match = re.fullmatch(r"g_lane\[\d+\]\.(\w+)", module)
    if match and match.group(1) in STATIONS:
        return match.group(1)
    if module == "u_drop_window":
        return module
    if SOUTH_INPUT.fullmatch(module):
        return "south_input"
    if SOUTH_OUTPUT.fullmatch(module):
        return "south_output"
    return ""


def cluster_class(start, start_cell, end, end_cell):
    if start_cell == "siso_lane" or end_cell == "siso_lane":
        return "lane_view", ""
    if start_cell == "port" or end_cell == "port":
        return "ports", ""
    start_instance = instance_of(start, start_cell)
    end_instance   = instance_of(end, end_cell)
    if start_instance.split("/", 1)[0] == "u_cfg_parser" and spine_station(end_instance) == "u_scaler":
        return "parser_scaler", ""
    if spine_station(start_instance) and spine_station(end_instance):
        return "bus_hops", f"{spine_station(start_instance)} -> {spine_station(end_instance)}"
    return "other", ""


def read_endpoints(path):
    rows = []
    with open(path) as listing:
        header = listing.readline().rstrip("\n").split("\t")
        if header != ["slack_ps", "check", "endpoint", "end_cell", "startpoint", "start_cell"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(listing, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            try:
                slack = float(fields[0])
            except ValueError:
                fail(f"{path}:{number}: slack '{fields[0]}' is not a number")
            if slack >= 0:
                fail(f"{path}:{number}: slack {slack} is not failing")
            rows.append((slack, *fields[1:]))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("siso_lane", "siso_cluster"))
    parser.add_argument("endpoints")
    arguments = parser.parse_args()

    rows = read_endpoints(arguments.endpoints)
    classes  = LANE_CLASSES if arguments.level == "siso_lane" else CLUSTER_CLASSES
    classify = lane_class if arguments.level == "siso_lane" else cluster_class

    counts    = defaultdict(int)
    worst     = {}
    crossings = defaultdict(lambda: [0, 0.0])
    others    = []
    for slack, check, end, end_cell, start, start_cell in rows:
        name, detail = classify(start, start_cell, end, end_cell)
        counts[name] += 1
        worst[name] = min(worst.get(name, 0.0), slack)
        if detail:
            entry = crossings[(name, detail)]
            entry[0] += 1
            entry[1] = min(entry[1], slack)
        if name == "other":
            others.append((slack, check, start, end))

    print(f"{'Class':<44} {'Failing':>8} {'Worst deficit (ps)':>19}")
    for name, title in classes:
        deficit = f"{-worst[name]:.1f}" if name in worst else "-"
        print(f"{title:<44} {counts[name]:>8} {deficit:>19}")
    print(f"{'All':<44} {len(rows):>8} {(f'{-min(r[0] for r in rows):.1f}' if rows else '-'):>19}")

    if crossings:
        print()
        print("Paths from another unit or station:" if arguments.level == "siso_lane" else "Bus hops by station pair:")
        for (name, detail), (count, slack) in sorted(crossings.items()):
            print(f"  {name:<10} {detail:<32} {count:>6} {-slack:>8.1f}")

    print()
    print(f"Other: {len(others)}")
    for slack, check, start, end in sorted(others):
        print(f"  {slack:8.1f}  {check:<14} {start}  ->  {end}")


if __name__ == "__main__":
    main()
