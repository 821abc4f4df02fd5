#!/usr/bin/env python3
# ===========================================================================
# selftest.py
# Self-checks of the cluster reference model
# ===========================================================================

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from siso_model import lane as lane_model
from siso_model.code import (BRANCHES, STATES, SUCCESSORS, channel, encode, parity_violations,
                             random_bits)
from siso_model.lane import LANE_LATENCY, WINDOW, LaneStatistics, lane_cycles, lane_steps
from siso_model.spine import CLUSTER_LATENCY, LANES, Configuration, cluster_cycles, parse_beat

failures = 0


def expect(name, problems, should_fail=False):
    global failures
    failed = bool(problems)
    if failed == should_fail:
        verdict = "fails on the wrong input as it should" if should_fail else "pass"
        print("%-44s %s" % (name, verdict))
        return
    failures += 1
    if should_fail:
        print("%-44s FAIL: the check did not see the deliberate error" % name)
    else:
        print("%-44s FAIL: %s" % (name, "; ".join(str(p) for p in problems[:5])))


# ---------------------------------------------------------------------------
# Encoder parity check
# ---------------------------------------------------------------------------

def encoder_problems(flip_at=None, h1=0o04):
    rng = random.Random(11)
    bits = random_bits(4000, rng)
    labels = encode(bits, state=rng.randrange(STATES))
    z1 = [label[2] for label in labels]
    z0 = [label[3] for label in labels]
    if flip_at is not None:
        z0[flip_at] ^= 1
    problems = ["parity fails at %d" % n for n in parity_violations(z1, z0, 0o13, h1)]
    if any(label[2] != bit[0] or label[1] != bit[1] or label[0] != bit[2] for label, bit in zip(labels, bits)):
        problems.append("label is not systematic")
    return problems


# ---------------------------------------------------------------------------
# Modulo arithmetic against unbounded integers
# ---------------------------------------------------------------------------

def widened_llrs(alpha, points, beta):
    """The widened-adder error: 8-bit metrics summed in 10 bits without rebasing."""
    best = [None] * 4
    for state, target, subset, _ in BRANCHES:
        total = alpha[state] + beta[target]
        if best[subset] is None or total < best[subset]:
            best[subset] = total
    return lane_model.bit_llrs([best[p[0]] + points[i] for i, p in enumerate(lane_model.POINTS)])


def noisy_steps(seed, count):
    rng = random.Random(seed)
    labels = encode(random_bits(count, rng), state=rng.randrange(STATES))
    sigma = rng.choice((20.0, 60.0, 120.0, 250.0))
    received = channel(labels, amplitude=rng.choice((48, 64, 90)), sigma=sigma, rng=rng)
    steps = []
    erased = False
    for value_i, value_q in received:
        if rng.random() < 0.01:
            erased = not erased
        level = rng.choice((64, 64, 64, 20, 127))
        steps.append((1 if erased else 0, value_i >> 1 if level == 127 else value_i, value_q, level))
    return steps


def modulo_problems(wrong=False):
    saved = lane_model.ARITHMETIC["modulo"]
    if wrong:
        lane_model.ARITHMETIC["modulo"] = (saved[0], saved[1], widened_llrs)
    problems = []
    statistics = LaneStatistics()
    try:
        for seed in range(6):
            steps = noisy_steps(seed, 1500)
            modulo = lane_steps(steps, "modulo", statistics)
            integer = lane_steps(steps, "integer")
            for step, (first, second) in enumerate(zip(modulo, integer)):
                if first != second:
                    problems.append("seed %d step %d: %s against %s" % (seed, step, first, second))
    finally:
        lane_model.ARITHMETIC["modulo"] = saved
    if not wrong:
        if statistics.alpha_growth < 256 * 20:
            problems.append("metrics wrapped only %d times" % (statistics.alpha_growth // 256))
        if statistics.straddle_wrap < 100 or statistics.straddle_sign < 100:
            problems.append("too few straddles (%d, %d)" % (statistics.straddle_wrap, statistics.straddle_sign))
    return problems


def merge_problems():
    problems = []
    for start in range(STATES):
        reached = {start}
        for _ in range(3):
            reached = {target for state in reached for target, _ in SUCCESSORS[state]}
        if len(reached) != STATES:
            problems.append("state %d reaches only %d states in three sections" % (start, len(reached)))
    return problems


# ---------------------------------------------------------------------------
# Noise-free decoding through the cluster ports
# ---------------------------------------------------------------------------

def noise_free_problems(misalign=0):
    rng = random.Random(5)
    count = 900
    bits = [random_bits(count, rng) for _ in range(LANES)]
    received = [channel(encode(bits[lane], rng.randrange(STATES))) for lane in range(LANES)]
    disabled = {(3, symbol) for symbol in range(200, 420)} | {(6, 63), (6, 64), (6, 500)}
    cycles = [(0, 1, 0, rng.getrandbits(80), rng.getrandbits(80)) for _ in range(6)]
    symbol_edges = []
    enables = [1] * LANES
    for symbol in range(count):
        wanted = [0 if (lane, symbol) in disabled else 1 for lane in range(LANES)]
        if wanted != enables:
            data_q = sum(wanted[lane] << (10 * lane + 9) | 31 << (10 * lane) for lane in range(LANES))
            data_i = sum(128 << (10 * lane) for lane in range(LANES))
            cycles.append((1, 1, 1, 0x2FF, 0))
            cycles.append((1, 1, 1, data_i, data_q))
            enables = wanted
        if rng.random() < 0.1:
            cycles.append((1, 0, rng.getrandbits(1), rng.getrandbits(80), 0))
        word_i = sum((received[lane][symbol][0] & 0x3FF) << (10 * lane) for lane in range(LANES))
        word_q = sum((received[lane][symbol][1] & 0x3FF) << (10 * lane) for lane in range(LANES))
        symbol_edges.append(len(cycles))
        cycles.append((1, 1, 0, word_i, word_q))
    outputs = cluster_cycles(cycles)
    problems = []
    checked = 0
    for symbol in range(count - LANE_LATENCY):
        edge = symbol_edges[symbol + LANE_LATENCY] + CLUSTER_LATENCY
        if edge >= len(outputs):
            break
        expected = outputs[edge]
        for lane in range(LANES):
            truth = bits[lane][symbol + misalign]
            valid = (expected.lane_valid >> lane) & 1
            if valid != (0 if (lane, symbol) in disabled else 1):
                problems.append("lane %d symbol %d valid %d" % (lane, symbol, valid))
                continue
            if not valid:
                continue
            for position in range(3):
                field = (expected.data >> (18 * lane + 6 * position)) & 0x3F
                field = field - 64 if field & 0x20 else field
                checked += 1
                if field == 0 or (field < 0) != (truth[position] == 1):
                    problems.append("lane %d symbol %d x%d llr %d bit %d" % (lane, symbol, position + 1, field, truth[position]))
    if checked < 3 * LANES * 400:
        problems.append("only %d LLRs checked" % checked)
    return problems


# ---------------------------------------------------------------------------
# Symbol store bank mapping
# ---------------------------------------------------------------------------

def bank_of(window, slot, with_swap=True):
    swap = (window >> 1) & 1 if with_swap else 0
    return 2 * (window & 1) + ((slot & 1) ^ swap), 32 * ((window >> 1) & 1) + (slot >> 1)


def bank_problems(with_swap=True, periods=2000):
    problems = []
    for period in range(4, periods):
        for j in range(WINDOW):
            step = WINDOW * period + j
            accesses = [bank_of(*divmod(step - 1, WINDOW), with_swap=with_swap),
                        bank_of(period - 4, j, with_swap),
                        bank_of(period - 3, WINDOW - 1 - j, with_swap)]
            if j != 0:
                accesses.append(bank_of(period - 1, WINDOW - 1 - j, with_swap))
            banks = [bank for bank, _ in accesses]
            if len(set(banks)) != len(banks):
                problems.append("period %d step %d banks %s" % (period, j, banks))
    return problems


# ---------------------------------------------------------------------------
# Parser and lane pins
# ---------------------------------------------------------------------------

def parser_problems(bad_header=False):
    problems = []
    header = 0x2FF if not bad_header else 0x1FF
    data_i = sum(77 << (10 * lane) for lane in range(LANES))
    data_q = sum((5 | 1 << 9) << (10 * lane) for lane in range(LANES))
    state = Configuration()
    for beat in ((1, header, 0), (1, data_i, data_q)):
        state = parse_beat(state, *beat)
    if state.scale != [77] * LANES or state.clip != [5] * LANES:
        problems.append("complete packet not written")
    cases = {
        "truncated": [(1, 0x2FF, 0), (0, 0, 0), (1, data_i, data_q)],
        "reserved": [(1, 0x2FF, 0), (1, data_i | 1 << 48, data_q)],
        "start code": [(1, 0x3FF, 0), (1, data_i, data_q)],
        "double header": [(1, 0x2FF, 0), (1, 0x2FF, 0), (1, data_i, data_q)],
    }
    for name, beats in cases.items():
        state = Configuration()
        for beat in beats:
            state = parse_beat(state, *beat)
        if state.scale != [128] * LANES or state.header is not None:
            problems.append(name + " packet changed the registers")
    return problems


def lane_pin_problems(latency=2):
    rng = random.Random(9)
    cycles = [(0, 1, 0, 0, 0, 64)] * 3
    edges = []
    for _ in range(600):
        valid = rng.random() < 0.8
        if valid:
            edges.append(len(cycles))
        cycles.append((1, int(valid), 0, rng.randrange(-300, 300), rng.randrange(-300, 300), 64))
    outputs = lane_cycles(cycles)
    steps = lane_steps([cycles[edge][2:] for edge in edges])
    problems = []
    for edge, (valid, llrs) in zip(edges, steps):
        word = sum((llr & 0xFF) << (8 * i) for i, llr in enumerate(llrs)) if valid else 0
        if edge + latency < len(outputs) and outputs[edge + latency] != (int(valid), word):
            problems.append("edge %d" % edge)
    if sum(1 for o in outputs if o and o[0]) != sum(1 for e, s in zip(edges, steps) if s[0] and e + 2 < len(outputs)):
        problems.append("valid count differs")
    return problems


def main():
    expect("encoder parity check h0=13 h1=04", encoder_problems())
    expect("encoder parity check, one parity bit flipped", encoder_problems(flip_at=777), should_fail=True)
    expect("encoder parity check, h1=02", encoder_problems(h1=0o02), should_fail=True)
    expect("trellis merges within three sections", merge_problems())
    expect("modulo LLRs equal unbounded LLRs", modulo_problems())
    expect("widened LLRs without rebasing", modulo_problems(wrong=True), should_fail=True)
    expect("noise-free signs at the cluster ports", noise_free_problems())
    expect("noise-free signs, bits one symbol off", noise_free_problems(misalign=1), should_fail=True)
    expect("bank mapping has no double access", bank_problems())
    expect("bank mapping without the pair swap", bank_problems(with_swap=False, periods=40), should_fail=True)
    expect("parser packet handling", parser_problems())
    expect("parser with a bad start code", parser_problems(bad_header=True), should_fail=True)
    expect("lane pin latency of two edges", lane_pin_problems())
    expect("lane pin latency of three edges", lane_pin_problems(latency=3), should_fail=True)
    if failures:
        print("MODEL CHECK FAIL: %d" % failures)
        return 1
    print("MODEL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
