# ===========================================================================
# spine_latency.py
# Spine latency of every lane from a netlist simulation
# ===========================================================================

import argparse
import os
import re
import shutil

import cell_models
from verdict import Verdict

CHECKS_DIR    = os.path.dirname(os.path.abspath(__file__))
NAME          = "spine-latency"
MOST_CYCLES   = 5
SPEC_INBOUND  = 4
SPEC_OUTBOUND = 4
UNITY_LEVEL   = 64
FIELD_LIMIT   = 31

verdict = Verdict(NAME)


def saturate(value):
    return max(-FIELD_LIMIT, min(FIELD_LIMIT, value))


# ---------------------------------------------------------------------------
# Bypassed station for the demonstration
# ---------------------------------------------------------------------------

def bypass_station(netlist, module, copy):
    """Replaces every flop of one module by an inverter, in a copy of the netlist."""
    with open(netlist) as handle:
        text = handle.read()
    start = text.find(f"module \\{module} ")
    if start < 0:
        verdict.cannot_run(f"no module {module} in {netlist}")
    end  = text.index("endmodule", start)
    flop = re.compile(r"DFFHQNx\d_ASAP7_75t_(\w+)\s+(\S+)\s*\(\s*\.CLK\([^)]*\),\s*\.D\(([^)]*)\),\s*\.QN\(([^)]*)\)\s*\);")
    body, count = flop.subn(r"INVx1_ASAP7_75t_\1 \2 (.A(\3), .Y(\4));", text[start:end])
    if count == 0:
        verdict.cannot_run(f"no flop in module {module}")
    with open(copy, "w") as handle:
        handle.write(text[:start] + body + text[end:])
    print(f"bypass: {count} flops of {module} replaced by inverters in {copy}")


# ---------------------------------------------------------------------------
# Log
# ---------------------------------------------------------------------------

def read_log(log):
    """Events by lane, in rising edges since the start.

    A value logged at a falling edge holds after the edges before it; an
    input driven there counts from the edge that samples it.
    """
    period = None
    done   = False
    beats, probe_in, probe_out, port_llr = {}, {}, {}, {}
    reset, probe_reset = None, {}

    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "PERIOD":
                period = int(fields[1])
            elif fields[0] == "DONE":
                done = True
            elif fields[0] == "PORT":
                edge = int(fields[2]) // period
                if fields[1] == "reset":
                    reset = edge + 1
                elif fields[1] == "beat":
                    beats.setdefault(int(fields[4]), []).append((edge + 1, int(fields[6]), int(fields[8])))
                elif fields[1] == "llr":
                    port_llr.setdefault(int(fields[4]), []).append((edge, tuple(int(value) for value in fields[6:9])))
            elif fields[0] == "PROBE":
                lane = int(re.search(r"g_lane\[(\d+)\]", fields[1]).group(1))
                edge = int(fields[3]) // period
                if fields[2] == "in":
                    probe_in.setdefault(lane, []).append(
                        (edge, int(fields[5]), int(fields[7]), int(fields[9]), fields[11]))
                elif fields[2] == "out":
                    probe_out.setdefault(lane, []).append((edge, tuple(int(value) for value in fields[5:8])))
                elif fields[2] == "reset" and fields[5] == "1":
                    probe_reset.setdefault(lane, edge)

    if not done or period is None or reset is None:
        verdict.cannot_run(f"simulation did not run to its end, see {log}")
    return beats, probe_in, probe_out, port_llr, reset, probe_reset


# ---------------------------------------------------------------------------
# Latency of one lane
# ---------------------------------------------------------------------------

def inbound(lane, beats, arrivals, reset, reset_arrival):
    """Cycles from the south input register to the lane's input pins, or None."""
    if len(arrivals) != len(beats):
        verdict.report(False, f"lane {lane} inbound", f"{len(beats)} beats sent, {len(arrivals)} reached the pins")
        return None
    delays = {arrival[0] - beat[0] for beat, arrival in zip(beats, arrivals)}
    wrong  = [arrival for beat, arrival in zip(beats, arrivals)
              if arrival[1:] != (beat[1], beat[2], UNITY_LEVEL, "0")]
    rise   = None if reset_arrival is None else reset_arrival - reset
    passed = len(delays) == 1 and not wrong and rise in delays
    verdict.report(passed, f"lane {lane} inbound",
                   f"{sorted(delays)} cycles for {len(beats)} beats, reset after {rise}, {len(wrong)} with wrong data")
    return delays.pop() if passed else None


def outbound(lane, echoes, departures):
    """Cycles from the lane's output pins to the south output register, or None."""
    if len(departures) != len(echoes):
        verdict.report(False, f"lane {lane} outbound",
                       f"{len(echoes)} slots left the lane, {len(departures)} reached llr_data")
        return None
    delays = {departure[0] - echo[0] for echo, departure in zip(echoes, departures)}
    wrong  = [departure for echo, departure in zip(echoes, departures)
              if departure[1] != tuple(saturate(value) for value in echo[1])]
    passed = len(delays) == 1 and not wrong
    verdict.report(passed, f"lane {lane} outbound",
                   f"{sorted(delays)} cycles for {len(echoes)} slots, {len(wrong)} with wrong data")
    return delays.pop() if passed else None


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spine latency of every lane from a netlist simulation.")
    parser.add_argument("netlist", help="synthesized netlist of the cluster, lanes as black boxes")
    parser.add_argument("--work", required=True, help="folder for models and logs")
    parser.add_argument("--bypass", metavar="MODULE", help="simulate a copy in which this module's flops are bypassed")
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            verdict.cannot_run(f"{tool} is not on PATH")
    if not os.path.isfile(arguments.netlist):
        verdict.cannot_run(f"no netlist {arguments.netlist}")

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    netlist = arguments.netlist
    if arguments.bypass:
        netlist = os.path.join(work, "netlist_bypass.v")
        bypass_station(arguments.netlist, arguments.bypass, netlist)

    with open(netlist) as handle:
        lanes = len(re.findall(r"^\s*siso_lane\s", handle.read(), re.M))
    print(f"netlist: {arguments.netlist}, {lanes} lane instances")
    if lanes == 0:
        verdict.cannot_run("no siso_lane instance in the netlist")

    try:
        models = cell_models.write_models(os.path.join(work, "models"))
    except FileNotFoundError as error:
        verdict.cannot_run(str(error))
    sources = [os.path.join(CHECKS_DIR, "spine_latency_tb.sv"), os.path.join(CHECKS_DIR, "spine_lane_probe.sv"),
               netlist] + models

    simulation = os.path.join(work, "spine_latency.vvp")
    verdict.run(["iverilog", "-g2012", "-o", simulation, "-s", "spine_latency_tb"] + sources,
                os.path.join(work, "iverilog.log"), 600)
    log = os.path.join(work, "vvp.log")
    verdict.run(["vvp", "-n", simulation], log, 600)

    beats, probe_in, probe_out, port_llr, reset, probe_reset = read_log(log)

    inbound_cycles, outbound_cycles = {}, {}
    for lane in range(lanes):
        inbound_cycles[lane]  = inbound(lane, beats.get(lane, []), probe_in.get(lane, []), reset,
                                        probe_reset.get(lane))
        outbound_cycles[lane] = outbound(lane, probe_out.get(lane, []), port_llr.get(lane, []))

    for direction, cycles, spec in (("inbound", inbound_cycles, SPEC_INBOUND),
                                    ("outbound", outbound_cycles, SPEC_OUTBOUND)):
        values = set(cycles.values())
        verdict.report(None not in values and len(values) == 1 and max(values) <= MOST_CYCLES, f"{direction} bound",
                       f"{sorted(values, key=str)} cycles over {lanes} lanes, at most {MOST_CYCLES} and equal")
        verdict.report(values == {spec}, f"{direction} specification",
                       f"{sorted(values, key=str)} cycles, the specification gives {spec}")
    verdict.finish()


if __name__ == "__main__":
    main()
