# ===========================================================================
# views_check.py
# Liberty views of both levels against flat port timing
# ===========================================================================

import argparse
import csv
import os
import re
import shlex
import subprocess
import time

from flat_timing import netlist_masters, slash_divider
from verdict import Verdict

CHECKS_DIR = os.path.dirname(os.path.abspath(__file__))
FLOW_HOME  = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM   = os.path.join(FLOW_HOME, "platforms", "asap7")
LIB_DIR    = os.path.join(PLATFORM, "lib", "NLDM")
VT_TAGS    = ["R", "L", "SL"]
CORNERS    = {"SS": ("WC", "slow"), "TT": ("TC", "typical"), "FF": ("BC", "fast")}
MODES      = ["func", "shift"]
KINDS      = ["flat", "cluster", "lanes"]
CHECKS     = ["setup", "hold"]
PIN_FIELDS = ["level", "instance", "pin", "direction", "setup", "hold"]

verdict = Verdict("views-check")


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def platform_list(name):
    """A file list of the platform's config.mk, with its continuation lines."""
    with open(os.path.join(PLATFORM, "config.mk")) as handle:
        text = handle.read().replace("\\\n", " ")
    found = re.search(rf"^export\s+{name}\s*\??=\s*(.*)$", text, re.M)
    if not found:
        verdict.cannot_run(f"no {name} in the platform's config.mk")
    return found.group(1).replace("$(LIB_DIR)", LIB_DIR).split()


def cell_libraries(corner, masters):
    """Standard cells of every Vt the netlists use, then the macros' own views."""
    tags = sorted({match.group(1) for master in masters
                   for match in [re.search(r"_ASAP7_75t_([A-Z]+)$", master)] if match} | {"R"})
    files = []
    for tag in tags:
        files += [name.replace("PLACEHOLDER", tag) for name in platform_list(f"{CORNERS[corner][0]}_NLDM_LIB_FILES_T")]
    for master in sorted(masters):
        view = os.path.join(LIB_DIR, f"{master}.lib")
        if not master.endswith(tuple(f"_ASAP7_75t_{vt}" for vt in VT_TAGS)) and os.path.exists(view):
            files.append(view)
    return files


_hashes = {}


def content_hash(paths):
    """sha256 over the content of the files, so that an earlier flat session
    run on other netlists, parasitics or constraints under the same names is
    refused."""
    import hashlib
    total = hashlib.sha256()
    for path in paths:
        if path not in _hashes:
            digest = hashlib.sha256()
            try:
                with open(path, "rb") as handle:
                    for block in iter(lambda: handle.read(1 << 22), b""):
                        digest.update(block)
            except OSError as error:
                verdict.cannot_run(f"cannot read {path}: {error}")
            _hashes[path] = digest.hexdigest()
        total.update(f"{path} {_hashes[path]}\n".encode())
    return total.hexdigest()


def module_ports(netlist, module):
    """The port declarations of a module, as Verilog lines."""
    with open(netlist) as handle:
        text = handle.read()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        verdict.cannot_run(f"no module {module} in {netlist}")
    body = text[start.start():text.index("endmodule", start.start())]
    return re.findall(r"^\s*((?:input|output|inout)\b[^;]*);", body, re.M)


def write_wrapper(netlist, module, path):
    """A top with the cluster's own ports around one instance of its view."""
    declarations = module_ports(netlist, module)
    names = [declaration.split()[-1] for declaration in declarations]
    with open(path, "w") as handle:
        handle.write(f"module {module}_view ({', '.join(names)});\n")
        for declaration in declarations:
            handle.write(f"  {declaration};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        handle.write(f"  {module} u_view (\n    {connections});\nendmodule\n")


# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------

class Session:
    def __init__(self, kind, corner, mode, folder, environment):
        self.kind, self.corner, self.mode, self.folder = kind, corner, mode, folder
        self.environment = environment
        self.ready       = lambda session: True
        self.status      = None
        self.values      = {}
        self.lines       = []

    def name(self):
        return f"{self.mode} {self.corner} {self.kind}"

    def start(self, threads):
        os.makedirs(self.folder, exist_ok=True)
        self.log = os.path.join(self.folder, "sta.log")
        self.handle = open(self.log, "w")
        # The session's settings, to repeat it by hand
        with open(os.path.join(self.folder, "session.sh"), "w") as handle:
            for name, value in sorted(self.environment.items()):
                handle.write(f"export {name}={shlex.quote(value)}\n")
        command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
                   os.path.join(CHECKS_DIR, "views_check.tcl")]
        self.process = subprocess.Popen(command, stdout=self.handle, stderr=subprocess.STDOUT,
                                        env=dict(os.environ, **self.environment))
        self.began = time.time()

    def finish(self, status):
        self.handle.close()
        self.status  = status
        self.seconds = time.time() - self.began
        with open(os.path.join(self.folder, "status"), "w") as handle:
            handle.write(f"{status}\n")
        self.read_log()

    def read_log(self):
        with open(self.log) as handle:
            self.lines = handle.read().splitlines()
        for line in self.lines:
            if line.startswith("RESULT "):
                fields = line[len("RESULT "):].split("\t")
                self.values[fields[0]] = fields[1:]

    def load(self):
        """Takes the results of an earlier run of the same session instead of running it."""
        self.log = os.path.join(self.folder, "sta.log")
        settings = {}
        try:
            with open(os.path.join(self.folder, "session.sh")) as handle:
                for line in handle:
                    name, value = line.rstrip("\n")[len("export "):].split("=", 1)
                    settings[name] = shlex.split(value)[0] if value not in ("''", '""') else ""
            with open(os.path.join(self.folder, "status")) as handle:
                status = handle.read().strip()
        except (OSError, ValueError, IndexError) as error:
            self.status = f"no earlier results in {self.folder} ({error})"
            return
        changed = sorted(name for name in set(settings) | set(self.environment)
                         if settings.get(name) != self.environment.get(name))
        if changed:
            self.status = f"earlier results in {self.folder} differ in {', '.join(changed)}"
            return
        self.status = int(status) if status.lstrip("-").isdigit() else status
        self.read_log()

    def problem(self):
        stopped = [line[len("CANNOT-RUN "):] for line in self.lines if line.startswith("CANNOT-RUN ")]
        if stopped:
            return stopped[0]
        if self.status == "timeout":
            return "sta did not finish in time"
        if isinstance(self.status, str):
            return self.status
        if self.status != 0 or "pins" not in self.values:
            return f"sta exited with {self.status} before its last result"
        errors = [line for line in self.lines if re.match(r"^(Error|Warning \d+: \S+ line \d+)", line)]
        if errors:
            return f"{len(errors)} read errors or unmatched names, first: {errors[0]}"
        return None

    def pins(self):
        """The session's pin table; a line that does not read is kept in self.unparsed."""
        rows = []
        self.unparsed = []
        path = os.path.join(self.folder, "pins.tsv")
        with open(path) as handle:
            lines = handle.read().splitlines()
        if not lines or lines[0].split("\t") != PIN_FIELDS:
            self.unparsed.append(f"{path}: header {lines[0] if lines else 'missing'}")
            return rows
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            row = dict(zip(PIN_FIELDS, fields))
            if (len(fields) != len(PIN_FIELDS) or row["level"] not in ("cluster", "lane")
                    or row["direction"] not in ("input", "output", "bidirect")
                    or not all(slack_text(row[check]) for check in CHECKS)):
                self.unparsed.append(f"{path} line {number}: {line}")
                continue
            rows.append(row)
        return rows


def available_gb():
    with open("/proc/meminfo") as handle:
        for line in handle:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) / 1024 / 1024
    return float("inf")


def run_sessions(sessions, jobs, threads, timeout, memory_gb):
    """Runs the sessions at most jobs at a time, each ready once its inputs are.

    A large session starts only while memory_gb are free, and always when
    nothing else runs. Large sessions start 30 s apart, so that the
    last one has taken its memory before the next is weighed.
    """
    waiting = list(sessions)
    running = {}
    last_large = 0.0
    while waiting or running:
        for session in list(waiting):
            if len(running) >= jobs:
                break
            if not session.ready(session):
                continue
            if session.kind != "cluster" and running:
                if time.time() - last_large < 30 or available_gb() < memory_gb:
                    continue
            if session.kind != "cluster":
                last_large = time.time()
            waiting.remove(session)
            session.start(threads)
            running[session.process.pid] = session
        if not running:
            break
        pid, status = os.waitpid(-1, os.WNOHANG)
        if pid == 0:
            for session in running.values():
                if time.time() - session.began > timeout:
                    session.process.kill()
                    session.timed_out = True
            time.sleep(1)
            continue
        if pid in running:
            session = running.pop(pid)
            code = os.waitstatus_to_exitcode(status)
            session.finish("timeout" if getattr(session, "timed_out", False) else code)
    for session in waiting:
        session.status = "not started"


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def slack_text(text):
    """A slack as views_check.tcl writes it: a number in ps, or none."""
    if text == "none":
        return True
    try:
        return abs(float(text)) < 1e6
    except ValueError:
        return False


def group_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def compare(flat, view, level, corner, mode, tolerance, pessimism):
    """Rows of view slack against flat slack, pin by pin, for one level."""
    flat_pins = {(row["instance"], row["pin"]): row for row in flat if row["level"] == level}
    view_pins = {(row["instance"], row["pin"]): row for row in view if row["level"] == level}
    rows = []
    for key in sorted(set(flat_pins) | set(view_pins)):
        instance, pin = key
        for check in CHECKS:
            flat_slack = flat_pins[key][check] if key in flat_pins else "missing"
            view_slack = view_pins[key][check] if key in view_pins else "missing"
            row = {"level": level, "mode": mode, "corner": corner, "check": check, "instance": instance,
                   "pin": pin, "group": group_of(pin), "flat": flat_slack, "view": view_slack}
            if flat_slack == "none" and view_slack == "none":
                row["state"] = "no path"
            elif "missing" in (flat_slack, view_slack):
                row["state"] = "missing"
            elif view_slack == "none":
                row["state"] = "unchecked"
            elif flat_slack == "none":
                row["state"] = "extra"
            else:
                row["difference"] = float(view_slack) - float(flat_slack)
                row["state"] = ("optimistic" if row["difference"] > tolerance
                                else "pessimistic" if row["difference"] < -pessimism else "matched")
            rows.append(row)
    return rows


def summarise(rows):
    """One line per level, mode, corner, check and port group."""
    groups = {}
    for row in rows:
        groups.setdefault((row["level"], row["mode"], row["corner"], row["check"], row["group"]), []).append(row)
    lines = []
    for key, members in groups.items():
        timed = [row for row in members if "difference" in row]
        states = sorted({row["state"] for row in members} - {"matched"})
        line = dict(zip(["level", "mode", "corner", "check", "group"], key), pins=len(members), states=states)
        if timed:
            worst_flat = min(timed, key=lambda row: float(row["flat"]))
            worst_view = min(timed, key=lambda row: float(row["view"]))
            high = max(timed, key=lambda row: row["difference"])
            low = min(timed, key=lambda row: row["difference"])
            line.update(flat=float(worst_flat["flat"]), view=float(worst_view["view"]),
                        high=high["difference"], low=low["difference"],
                        high_pin=f"{high['instance']}/{high['pin']}" if high["level"] == "lane" else high["pin"])
        lines.append(line)
    return lines


def write_report(path, summary, arguments):
    order = {"cluster": 0, "lane": 1}
    columns = f"{'level':7} {'mode':5} {'corner':6} {'check':5} {'group':10} {'pins':>4} {'flat':>9} {'view':>9}" \
              f" {'most opt':>8} {'most pess':>9}  {'note'}"
    with open(path, "w") as handle:
        handle.write(f"Liberty views against flat port timing\n"
                     f"cluster views: {arguments.cluster_views}\nlane views: {arguments.lane_views}\n"
                     f"flat: {arguments.top} and {arguments.block}\n"
                     f"slacks in ps, worst of the group; differences are view minus flat, pin by pin;"
                     f" optimistic above {arguments.tolerance} ps, pessimism listed below -{arguments.pessimism} ps\n\n")
        handle.write(columns + "\n" + "-" * len(columns) + "\n")
        for line in sorted(summary, key=lambda line: (order[line["level"]], line["mode"],
                                                     list(CORNERS).index(line["corner"]), line["check"], line["group"])):
            if "flat" in line:
                figures = f"{line['flat']:9.1f} {line['view']:9.1f} {line['high']:+8.1f} {line['low']:+9.1f}"
                note = " ".join(line["states"]) + (f" (worst {line['high_pin']})" if line["states"] else "")
            else:
                figures = f"{'none':>9} {'none':>9} {'':8} {'':9}"
                note = " ".join(line["states"])
            handle.write(f"{line['level']:7} {line['mode']:5} {line['corner']:6} {line['check']:5} {line['group']:10}"
                         f" {line['pins']:4d} {figures}  {note}\n")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Liberty views of the cluster and the lane against flat timing")
    parser.add_argument("--top", required=True, help="sign-off output folder of the top")
    parser.add_argument("--block", required=True, help="sign-off output folder of the lane")
    parser.add_argument("--cluster-views", required=True, help="folder of siso_cluster_{slow,typical,fast}.lib")
    parser.add_argument("--lane-views", required=True, help="folder of siso_lane_{slow,typical,fast}.lib")
    parser.add_argument("--top-name", default="siso_cluster")
    parser.add_argument("--block-name", default="siso_lane")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest optimism in ps that passes")
    parser.add_argument("--pessimism", type=float, default=10.0, help="pessimism in ps that is listed")
    parser.add_argument("--jobs", type=int, default=6, help="sta sessions side by side, one thread each")
    parser.add_argument("--timeout", type=int, default=2400)
    parser.add_argument("--memory", type=float, default=6.0, help="free GB needed to start a large session")
    parser.add_argument("--work", required=True)
    parser.add_argument("--flat-from", help="work folder of an earlier run whose flat sessions are taken")
    arguments = parser.parse_args()

    for name in ("top", "block", "cluster_views", "lane_views", "sdc", "work", "flat_from"):
        if getattr(arguments, name):
            setattr(arguments, name, os.path.abspath(getattr(arguments, name)))
    top_netlist = os.path.join(arguments.top, "layout", "final.v")
    block_netlist = os.path.join(arguments.block, "layout", "final.v")
    for path in [top_netlist, block_netlist, arguments.sdc]:
        if not os.path.exists(path):
            verdict.cannot_run(f"missing file {path}")
    top_masters = netlist_masters(top_netlist) - {arguments.block_name}
    block_masters = netlist_masters(block_netlist)
    os.makedirs(arguments.work, exist_ok=True)
    wrapper = os.path.join(arguments.work, f"{arguments.top_name}_view.v")
    write_wrapper(top_netlist, arguments.top_name, wrapper)

    # Sessions
    sessions = []
    flats = {}
    for mode in arguments.modes:
        for corner in arguments.corners:
            folder = os.path.join(arguments.work, mode, corner)
            flat_folder = os.path.join(arguments.flat_from or arguments.work, mode, corner)
            view_name = CORNERS[corner][1]
            top_spef = flat_spef = os.path.join(arguments.top, "parasitics", f"{corner}.spef")
            if os.path.exists(top_spef):
                os.makedirs(folder, exist_ok=True)
                top_spef = slash_divider(top_spef, os.path.join(folder, f"{arguments.top_name}.spef"))
                if top_spef != flat_spef:
                    flat_spef = os.path.join(flat_folder, f"{arguments.top_name}.spef")
            common = dict(VIEWS_CORNER=corner, VIEWS_MODE=mode, VIEWS_SDC=arguments.sdc,
                          VIEWS_BLOCK=arguments.block_name)
            cluster_lib = os.path.join(arguments.cluster_views, f"{arguments.top_name}_{view_name}.lib")
            lane_lib = os.path.join(arguments.lane_views, f"{arguments.block_name}_{view_name}.lib")
            flat = Session("flat", corner, mode, os.path.join(flat_folder, "flat"), dict(
                common, VIEWS_KIND="flat", VIEWS_TOP=arguments.top_name,
                VIEWS_LIBERTY=" ".join(cell_libraries(corner, top_masters | block_masters)),
                VIEWS_NETLISTS=f"{block_netlist} {top_netlist}", VIEWS_TOP_SPEF=flat_spef,
                VIEWS_BLOCK_SPEF=os.path.join(arguments.block, "parasitics", f"{corner}.spef"),
                VIEWS_RESULTS=os.path.join(flat_folder, "flat"),
                VIEWS_INPUTS_SHA=content_hash([block_netlist, top_netlist,
                                               os.path.join(arguments.top, "parasitics", f"{corner}.spef"),
                                               os.path.join(arguments.block, "parasitics", f"{corner}.spef"),
                                               arguments.sdc, os.path.join(CHECKS_DIR, "views_check.tcl")])))
            if arguments.flat_from:
                flat.load()
            cluster = Session("cluster", corner, mode, os.path.join(folder, "cluster"), dict(
                common, VIEWS_KIND="cluster", VIEWS_TOP=f"{arguments.top_name}_view",
                VIEWS_LIBERTY=" ".join(cell_libraries(corner, set()) + [cluster_lib]),
                VIEWS_NETLISTS=wrapper, VIEWS_TOP_SPEF="", VIEWS_BLOCK_SPEF="",
                VIEWS_RESULTS=os.path.join(folder, "cluster")))
            lanes = Session("lanes", corner, mode, os.path.join(folder, "lanes"), dict(
                common, VIEWS_KIND="lanes", VIEWS_TOP=arguments.top_name,
                VIEWS_LIBERTY=" ".join(cell_libraries(corner, top_masters) + [lane_lib]),
                VIEWS_NETLISTS=top_netlist, VIEWS_TOP_SPEF=top_spef, VIEWS_BLOCK_SPEF="",
                VIEWS_RESULTS=os.path.join(folder, "lanes")))
            cluster.ready = lambda session, flat=flat: reference_ready(session, flat)
            lanes.ready = lambda session, flat=flat: reference_ready(session, flat)
            flats[(mode, corner)] = flat
            sessions += [flat, lanes, cluster]

    # Each flat session goes first, so that its other sessions can follow.
    sessions.sort(key=lambda session: KINDS.index(session.kind))
    run_sessions([session for session in sessions if session.status is None], arguments.jobs, 1,
                 arguments.timeout, arguments.memory)

    rows = []
    for session in sessions:
        seconds = (f"{session.seconds:.0f} s" if hasattr(session, "seconds")
                   else "taken from the earlier run" if session.kind == "flat" and arguments.flat_from else "not run")
        print(f"{session.name()}: {seconds}, log {os.path.join(session.folder, 'sta.log')}")
    for session in sessions:
        problem = session.problem() if session.status != "not started" else "not started, its flat session failed"
        if problem:
            verdict.report(False, "run", f"{session.name()}: {problem}")
    if verdict.results:
        verdict.finish()

    # Every register must have a clock, or its paths would go unchecked
    # on both sides alike.
    unclocked = []
    registers = {}
    for session in sessions:
        lane, spine, count, first = (session.values["unclocked"] + [""])[:4]
        registers.setdefault(session.kind, set()).add(int(count))
        if int(lane) or int(spine):
            unclocked.append(f"{session.name()} {lane} in the lanes and {spine} in the spine, first {first}")
    verdict.report(not unclocked, "clocks",
                   "; ".join(unclocked) if unclocked else
                   f"every register clocked in {len(sessions)} sessions ("
                   + ", ".join(f"{kind} {'/'.join(str(count) for count in sorted(counts))}"
                               for kind, counts in registers.items()) + " clock pins)")

    for mode in arguments.modes:
        for corner in arguments.corners:
            flat = flats[(mode, corner)]
            by_kind = {session.kind: session for session in sessions
                       if session.mode == mode and session.corner == corner}
            late, early, register = flat.values["reference"]
            lanes_late, lanes_early, lanes_register = by_kind["lanes"].values["reference"]
            if lanes_register != register:
                verdict.report(False, "run", f"{mode} {corner}: the lanes session counts from {lanes_register},"
                                             f" the flat one from {register}")
            print(f"{mode} {corner}: port delays counted from {register}, late {float(late):.1f} ps,"
                  f" early {float(early):.1f} ps flat, {float(lanes_late):.1f} ps and {float(lanes_early):.1f} ps"
                  f" with the lane views")
            flat_pins = flat.pins()
            for session in by_kind.values():
                pins = flat_pins if session is flat else session.pins()
                for line in session.unparsed[:3]:
                    verdict.report(False, "run", f"{session.name()}: unparsed line {line}")
                if len(session.unparsed) > 3:
                    verdict.report(False, "run", f"{session.name()}: {len(session.unparsed) - 3} more unparsed lines")
                if session.kind == "cluster":
                    rows += compare(flat_pins, pins, "cluster", corner, mode, arguments.tolerance, arguments.pessimism)
                elif session.kind == "lanes":
                    rows += compare(flat_pins, pins, "lane", corner, mode, arguments.tolerance, arguments.pessimism)

    with open(os.path.join(arguments.work, "pins.tsv"), "w") as handle:
        fields = ["level", "mode", "corner", "check", "instance", "pin", "group", "flat", "view", "difference", "state"]
        writer = csv.DictWriter(handle, fields, delimiter="\t", extrasaction="ignore")
        writer.writeheader()
        for row in rows:
            writer.writerow(dict(row, difference=f"{row['difference']:.3f}" if "difference" in row else ""))
    summary = summarise(rows)
    report = os.path.join(arguments.work, "views_check.rpt")
    write_report(report, summary, arguments)
    with open(report) as handle:
        print(handle.read())

    # Verdicts
    for level, views in (("cluster", arguments.cluster_views), ("lane", arguments.lane_views)):
        chosen = [row for row in rows if row["level"] == level]
        timed = [row for row in chosen if "difference" in row]
        counts = {state: sum(row["state"] == state for row in chosen)
                  for state in ("optimistic", "unchecked", "missing", "extra", "pessimistic")}
        bad = counts["optimistic"] + counts["unchecked"] + counts["missing"]
        if not timed:
            verdict.report(False, f"{level} views", "no pin was timed on both sides")
            continue
        high = max(timed, key=lambda row: row["difference"])
        low = min(timed, key=lambda row: row["difference"])
        where = lambda row: (f"{row['mode']} {row['corner']} {row['check']} "
                             f"{row['instance'] + '/' if level == 'lane' else ''}{row['pin']}")
        verdict.report(bad == 0, f"{level} views",
                       f"{len(timed)} pin checks against flat, {counts['optimistic']} optimistic beyond"
                       f" {arguments.tolerance} ps, {counts['unchecked']} unchecked by the view,"
                       f" {counts['missing']} missing, {counts['pessimistic']} pessimistic beyond"
                       f" {arguments.pessimism} ps, {counts['extra']} timed by the view only;"
                       f" view minus flat from {low['difference']:+.1f} ps ({where(low)}) to"
                       f" {high['difference']:+.1f} ps ({where(high)}); views {views}, report {report}")
    verdict.finish()


def reference_ready(session, flat):
    """A view session starts once its flat session has named its reference register."""
    if flat.status is None:
        return False
    if "reference" not in flat.values:
        session.status = "not started"
        return False
    late, early, register = flat.values["reference"]
    session.environment["VIEWS_REFERENCE"] = f"{late} {early}"
    session.environment["VIEWS_REFERENCE_PIN"] = register
    return True


if __name__ == "__main__":
    # A result line that does not read as expected ends the check as unable
    # to run, with the verdict line, rather than with a traceback.
    try:
        main()
    except (ValueError, KeyError, IndexError) as error:
        verdict.cannot_run(f"unparsed result: {type(error).__name__} {error}")
