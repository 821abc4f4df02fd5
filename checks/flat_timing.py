# ===========================================================================
# flat_timing.py
# Flat timing across the cluster and its lanes
# ===========================================================================

import argparse
import csv
import os
import re
import subprocess
import time

from verdict import Verdict

CHECKS_DIR  = os.path.dirname(os.path.abspath(__file__))
FLOW_HOME   = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM    = os.path.join(FLOW_HOME, "platforms", "asap7")
LIB_DIR     = os.path.join(PLATFORM, "lib", "NLDM")
VT_TAGS     = ["R", "L", "SL"]
CORNERS     = {"SS": ("WC", "max", "setup"), "FF": ("BC", "min", "hold")}
GROUPS      = ["all", "into_lanes", "out_of_lanes", "inside_lanes", "inside_spine", "from_ports", "to_ports"]
PORT_GROUPS = ["from_ports", "to_ports"]
REFERENCES  = {"spine": "spine registers (sign-off)", "cluster": "every register"}

verdict = Verdict("flat-timing")


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

def platform_list(name):
    """A file list of the platform's config.mk, with its continuation lines."""
    with open(os.path.join(PLATFORM, "config.mk")) as handle:
        text = handle.read().replace("\\\n", " ")
    found = re.search(rf"^export\s+{name}\s*\??=\s*(.*)$", text, re.M)
    if not found:
        verdict.cannot_run(f"no {name} in the platform's config.mk")
    return found.group(1).replace("$(LIB_DIR)", LIB_DIR).split()


def netlist_masters(netlist):
    with open(netlist) as handle:
        return set(re.findall(r"^\s*(\S+)\s+\S+\s*\(", handle.read(), re.M)) - {"module"}


def liberty_files(corner, masters):
    """Standard cells of every Vt the netlists use, then the macros' own views."""
    tags = sorted({match.group(1) for master in masters
                   for match in [re.search(r"_ASAP7_75t_([A-Z]+)$", master)] if match})
    files = []
    for tag in tags:
        files += [name.replace("PLACEHOLDER", tag) for name in platform_list(f"{CORNERS[corner][0]}_NLDM_LIB_FILES_T")]
    for master in sorted(masters):
        view = os.path.join(LIB_DIR, f"{master}.lib")
        if not master.endswith(tuple(f"_ASAP7_75t_{vt}" for vt in VT_TAGS)) and os.path.exists(view):
            files.append(view)
    return files


# ---------------------------------------------------------------------------
# Top parasitics
# ---------------------------------------------------------------------------

def slash_divider(spef, copy):
    """A copy of the SPEF with '/' as its divider.

    The top's layout flattens its modules into names that hold a '/', so its
    SPEF is written with '|' as the divider. OpenSTA reads such a name from
    a Verilog netlist with the '/' escaped, and from that SPEF without, so
    no net would match: the copy escapes every '/' and divides by '/'.
    """
    with open(spef) as source:
        head = [source.readline() for _ in range(20)]
        divider = next((line.split()[1] for line in head if line.startswith("*DIVIDER")), "/")
        if divider == "/":
            return spef
        with open(copy, "w") as target:
            for line in head:
                target.write("*DIVIDER /\n" if line.startswith("*DIVIDER") else line.replace("/", "\\/"))
            for line in source:
                target.write(line.replace("/", "\\/"))
    return copy


# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------

def start_session(corner, reference, arguments, masters, work):
    folder = os.path.join(work, corner if reference == "spine" else f"{corner}_{reference}")
    os.makedirs(folder, exist_ok=True)
    top_spef = os.path.join(arguments.top, "parasitics", f"{corner}.spef")
    block_spef = os.path.join(arguments.block, "parasitics", f"{corner}.spef")
    if os.path.exists(top_spef):
        top_spef = slash_divider(top_spef, os.path.join(folder, f"{arguments.top_name}.spef"))
    environment = dict(os.environ,
                       FLAT_CORNER        = corner,
                       FLAT_SIDE          = CORNERS[corner][1],
                       FLAT_MODE          = arguments.mode,
                       FLAT_REFERENCE     = reference,
                       FLAT_SDC           = arguments.sdc,
                       FLAT_TOP           = arguments.top_name,
                       FLAT_BLOCK         = arguments.block_name,
                       FLAT_LIBERTY       = " ".join(liberty_files(corner, masters)),
                       FLAT_TOP_NETLIST   = os.path.join(arguments.top, "layout", "final.v"),
                       FLAT_TOP_SPEF      = top_spef,
                       FLAT_BLOCK_NETLIST = os.path.join(arguments.block, "layout", "final.v"),
                       FLAT_BLOCK_SPEF    = block_spef,
                       FLAT_INSTANCE_SPEF = " ".join(f"{{{name}}} {{{path}}}" for name, path in arguments.spef),
                       FLAT_RESULTS       = folder)
    command = ["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
               os.path.join(CHECKS_DIR, "flat_timing.tcl")]
    log = open(os.path.join(folder, "sta.log"), "w")
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment)
    return {"corner": corner, "reference": reference, "process": process, "log": log, "start": time.time(),
            "folder": folder}


def wait_sessions(sessions, timeout):
    """Waits for every session, keeping each one's run time and peak memory."""
    running = {session["process"].pid: session for session in sessions}
    deadline = time.time() + timeout
    while running:
        pid, status, usage = os.wait4(-1, os.WNOHANG)
        if pid == 0:
            if time.time() > deadline:
                for session in running.values():
                    session["process"].kill()
                    session["status"] = "timeout"
                deadline = float("inf")
            time.sleep(1)
            continue
        if pid not in running:
            continue
        session = running.pop(pid)
        session["log"].close()
        session["log"] = session["log"].name
        session["process"].returncode = os.waitstatus_to_exitcode(status)
        session.setdefault("status", session["process"].returncode)
        session["seconds"] = time.time() - session["start"]
        session["peak_gb"] = usage.ru_maxrss / 1024 / 1024


# ---------------------------------------------------------------------------
# Verdicts
# ---------------------------------------------------------------------------

READ_PROBLEM = re.compile(r"^(Error|Warning \d+: \S+ line \d+)")


def read_session(session, arguments):
    """The session's results, or None after a failed run item."""
    corner = session["corner"]
    with open(session["log"]) as handle:
        lines = handle.read().splitlines()
    results = [line.split("\t") for line in lines if line.startswith("RESULT ")]
    values = {fields[0][len("RESULT "):]: fields[1:] for fields in results}
    print(f"{corner}, {session['reference']} reference: sta ran {session['seconds']:.0f} s,"
          f" peak {session['peak_gb']:.2f} GB, log {session['log']}")

    stopped = [line[len("CANNOT-RUN "):] for line in lines if line.startswith("CANNOT-RUN ")]
    if session["status"] == "timeout":
        verdict.report(False, "run", f"{corner}: sta did not finish in {arguments.timeout} s")
        return None
    if stopped or session["status"] != 0 or "done" not in values:
        reason = stopped[0] if stopped else f"sta exited with {session['status']} before its last result"
        verdict.report(False, "run", f"{corner}, {session['reference']} reference: {reason}, see {session['log']}")
        return None
    references = {fields[1]: fields[2:] for fields in results if fields[0] == "RESULT reference"}
    if references.get("used") != [session["reference"]] or not set(REFERENCES) <= set(references):
        verdict.report(False, "run", f"{corner}, {session['reference']} reference: no port reference reported,"
                       f" see {session['log']}")
        return None

    session["lines"] = lines
    session["references"] = references
    session["paths"] = {fields[1]: fields[2:] for fields in results if fields[0] == "RESULT path"}
    return values


def judge_session(session, arguments):
    values = read_session(session, arguments)
    if values is None:
        return
    corner = session["corner"]
    check = CORNERS[corner][2]
    lines = session["lines"]

    problems = [line for line in lines if READ_PROBLEM.match(line)]
    verdict.report(not problems, f"{corner} read",
                   f"{values['blocks'][0]} lanes, {len(problems)} read errors or unmatched names"
                   + (f", first: {problems[0]}" if problems else ""))

    loaded, floating, partial = (int(value) for value in values["unannotated"])
    listing = os.path.join(session["folder"], "unannotated.rpt")
    with open(listing) as handle:
        failing = [line.split(None, 1)[1].strip() for line in handle if line.startswith(("loaded ", "partial "))]
    verdict.report(loaded == 0 and partial == 0 and not failing, f"{corner} annotation",
                   f"{loaded} drivers of loaded nets without parasitics and {partial} with only part of them,"
                   f" {floating} drivers without loads left out, list in {listing}"
                   + (f", first: {', '.join(failing[:3])}" if failing else ""))

    mean, count, pin = session["references"]["spine"]
    print(f"{corner}: port delays counted from {pin}, mean clock arrival {mean} ps over {count} spine registers")
    lane, spine = values["unclocked"]
    verdict.report(int(lane) == 0 and int(spine) == 0, f"{corner} clocks",
                   f"{lane} lane and {spine} spine registers without a clock arrival")
    for group in GROUPS:
        fields = session["paths"].get(group, ["none"])
        if fields[0] == "none":
            verdict.report(False, f"{corner} {check} {group}", "no path found")
            continue
        slack, start, end = fields[0], fields[1], fields[2]
        detail = f"slack {float(slack):.1f} ps, {start} -> {end}"
        if group == "all":
            detail += f", {values['failing_endpoints'][0]} failing endpoints in {session['folder']}/failing.tsv"
        verdict.report(float(slack) >= 0, f"{corner} {check} {group}", detail)

    report_boundary(corner, os.path.join(session["folder"], "boundary.tsv"))


def compare_references(corner, sessions):
    """Port classes under each reference, one row a reference."""
    if any(session.get("paths") is None for session in sessions):
        return
    check = CORNERS[corner][2]
    print(f"{corner} port classes by port reference, worst {check} slack in ps:")
    print(f"  {'reference':27} {'mean':>6} {'registers':>9} {'from_ports':>10} {'to_ports':>10}  register")
    for session in sessions:
        reference = session["reference"]
        mean, count, pin = session["references"][reference]
        slacks = []
        for group in PORT_GROUPS:
            fields = session["paths"].get(group, ["none"])
            if fields[0] == "none" and reference != "spine":
                verdict.report(False, f"{corner} {check} {group}, {reference} reference", "no path found")
            slacks.append("none" if fields[0] == "none" else f"{float(fields[0]):+.1f}")
        print(f"  {REFERENCES[reference]:27} {float(mean):6.1f} {count:>9} {slacks[0]:>10} {slacks[1]:>10}  {pin}")


def report_boundary(corner, table):
    """Budget figures at the partition pins, relative to each lane's clock, one line a bus."""
    with open(table) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    side = CORNERS[corner][1]
    pick = max if side == "max" else min
    need = min if side == "max" else max
    buses = {}
    for row in rows:
        buses.setdefault((row["direction"], re.sub(r"\[\d+\]$", "", row["pin"])), []).append(row)
    print(f"{corner} partition pins, ps from the mean clock arrival at the lane's registers"
          f" ({'setup' if side == 'max' else 'hold'}, over {len({row['lane'] for row in rows})} lanes):")
    print(f"  {'direction':9} {'bus':10} {'pins':>4} {'arrival':>8} {'required':>8} {'slack':>7}  worst pin")
    for (direction, bus), chosen in sorted(buses.items()):
        arrival = pick(float(row["arrival"]) for row in chosen)
        required = need(float(row["required"]) for row in chosen)
        worst = min(chosen, key=lambda row: float(row["slack"]))
        print(f"  {direction:9} {bus:10} {len(chosen):4d} {arrival:8.1f} {required:8.1f} {float(worst['slack']):7.1f}"
              f"  {worst['lane']}/{worst['pin']}")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def instance_spef(text):
    name, _, path = text.partition("=")
    if not path:
        raise argparse.ArgumentTypeError("give INSTANCE=SPEF")
    return name, os.path.abspath(path)


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the cluster with its lanes read from their layouts")
    parser.add_argument("--top", required=True, help="sign-off output folder of the top")
    parser.add_argument("--block", required=True, help="sign-off output folder of the lane")
    parser.add_argument("--top-name", default="siso_cluster")
    parser.add_argument("--block-name", default="siso_lane")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--spef", type=instance_spef, action="append", default=[],
                        help="INSTANCE=SPEF, a lane instance's own parasitics in place of the lane's")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--references", nargs="+", default=list(REFERENCES), choices=list(REFERENCES),
                        help="port references to time; the spine's carries the verdict")
    parser.add_argument("--threads", type=int, default=1, help="threads of each sta session")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    arguments.top, arguments.block, arguments.sdc = (os.path.abspath(path) for path in
                                                     (arguments.top, arguments.block, arguments.sdc))
    netlists = [os.path.join(arguments.top, "layout", "final.v"), os.path.join(arguments.block, "layout", "final.v")]
    for netlist in netlists:
        if not os.path.exists(netlist):
            verdict.cannot_run(f"missing netlist {netlist}")
    masters = set().union(*(netlist_masters(netlist) for netlist in netlists)) - {arguments.block_name}

    work = os.path.abspath(arguments.work)
    if "spine" not in arguments.references:
        verdict.cannot_run("no verdict without the spine reference")
    sessions = [start_session(corner, reference, arguments, masters, work)
                for corner in arguments.corners for reference in arguments.references]
    wait_sessions(sessions, arguments.timeout)
    for corner in arguments.corners:
        chosen = [session for session in sessions if session["corner"] == corner]
        for session in chosen:
            if session["reference"] == "spine":
                judge_session(session, arguments)
            else:
                read_session(session, arguments)
        compare_references(corner, chosen)
    verdict.finish()


if __name__ == "__main__":
    main()
