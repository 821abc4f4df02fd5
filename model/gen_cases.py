#!/usr/bin/env python3
# ===========================================================================
# gen_cases.py
# Generator of the cluster testbench vectors
# ===========================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from siso_model.code import STATES, Encoder, INPUT_MAX, INPUT_MIN, map_label
from siso_model.lane import LANE_LATENCY, WINDOW, LaneStatistics
from siso_model.spine import CLUSTER_LATENCY, LANES, cluster_cycles, scale_level, scale_value
from siso_model.vectors import EXPECTED_DIGITS, STIMULUS_DIGITS, pack_expected, pack_stimulus, write_hex

COMMAND = "python3 model/gen_cases.py"
DEPTH = 8192
MASK80 = (1 << 80) - 1


# ---------------------------------------------------------------------------
# Stimulus builder
# ---------------------------------------------------------------------------

class Transmitter:
    def __init__(self, rng):
        self.rng = rng
        self.encoder = Encoder(rng.randrange(STATES))
        self.amplitude = 64
        self.sigma = 12.0
        self.mode = "coded"

    def word(self):
        rng = self.rng
        if self.mode == "uniform":
            return rng.randint(INPUT_MIN, INPUT_MAX), rng.randint(INPUT_MIN, INPUT_MAX)
        if self.mode == "rails":
            return rng.choice((INPUT_MIN, INPUT_MAX)), rng.choice((INPUT_MIN, INPUT_MAX))
        x1, x2, x3 = rng.getrandbits(1), rng.getrandbits(1), rng.getrandbits(1)
        z1, z0 = self.encoder.step(x1)
        level_i, level_q = map_label((x3, x2, z1, z0), self.amplitude)
        if self.sigma > 0.0:
            level_i += rng.gauss(0.0, self.sigma)
            level_q += rng.gauss(0.0, self.sigma)
        return (max(INPUT_MIN, min(INPUT_MAX, int(round(level_i)))),
                max(INPUT_MIN, min(INPUT_MAX, int(round(level_q)))))


def scaled_input(target, scale):
    """Received value whose scaled value lies closest to the target."""
    guess = target * 128 // max(scale, 1)
    candidates = range(max(INPUT_MIN, guess - 3), min(INPUT_MAX, guess + 3) + 1)
    return min(candidates, key=lambda value: abs(scale_value(value, scale) - target))


def lane_words(fields):
    word_i = 0
    word_q = 0
    for lane, (value_i, value_q) in enumerate(fields):
        word_i |= (value_i & 0x3FF) << (10 * lane)
        word_q |= (value_q & 0x3FF) << (10 * lane)
    return word_i, word_q


class Stimulus:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.transmitters = [Transmitter(random.Random(seed * 100 + lane)) for lane in range(LANES)]
        self.cycles = []
        self.steps = 0
        self.packets = 0
        self.measure_from = None

    # ports
    def garbage(self):
        return self.rng.getrandbits(80), self.rng.getrandbits(80)

    def reset(self, count, busy=True):
        for _ in range(count):
            word_i, word_q = self.garbage()
            self.cycles.append((0, int(busy and self.rng.random() < 0.7), self.rng.getrandbits(1), word_i, word_q))
        self.steps = 0

    def idle(self, count=1):
        for _ in range(count):
            word_i, word_q = self.garbage()
            self.cycles.append((1, 0, self.rng.getrandbits(1), word_i, word_q))

    def symbols(self, count=1, gap_chance=0.0, gap_range=(1, 3)):
        for _ in range(count):
            if gap_chance and self.rng.random() < gap_chance:
                self.idle(self.rng.randint(*gap_range))
            self.raw_symbol([t.word() for t in self.transmitters])

    def raw_symbol(self, fields):
        word_i, word_q = lane_words(fields)
        self.cycles.append((1, 1, 0, word_i, word_q))
        self.steps += 1

    def config_beat(self, word_i, word_q):
        self.cycles.append((1, 1, 1, word_i & MASK80, word_q & MASK80))

    # packets
    def header(self, mask):
        self.config_beat(0x200 | (mask & 0xFF), 0)

    def data(self, scale=None, clip=None, enable=None, reserved=None):
        word_i = 0
        word_q = 0
        for lane in range(LANES):
            lane_scale = scale[lane] if isinstance(scale, list) else (128 if scale is None else scale)
            lane_clip = clip[lane] if isinstance(clip, list) else (31 if clip is None else clip)
            lane_enable = enable[lane] if isinstance(enable, list) else (1 if enable is None else enable)
            word_i |= (lane_scale & 0xFF) << (10 * lane)
            word_q |= ((lane_clip & 0x1F) | (lane_enable & 1) << 9) << (10 * lane)
        if reserved == "i":
            word_i |= 1 << (10 * self.rng.randrange(LANES) + 8 + self.rng.getrandbits(1))
        elif reserved == "q":
            word_q |= 1 << (10 * self.rng.randrange(LANES) + 5 + self.rng.randrange(4))
        elif reserved is not None:
            field, position = reserved
            if field == "i":
                word_i |= 1 << position
            else:
                word_q |= 1 << position
        self.config_beat(word_i, word_q)

    def packet(self, mask=0xFF, scale=None, clip=None, enable=None, gap=0):
        self.header(mask)
        self.idle(gap)
        self.data(scale, clip, enable)
        self.packets += 1

    def to_slot(self, slot, gap_chance=0.0):
        while self.steps % WINDOW != slot:
            self.symbols(1, gap_chance)

    def set_noise(self, sigma=None, amplitude=None, mode=None, lanes=range(LANES)):
        for lane in lanes:
            transmitter = self.transmitters[lane]
            if sigma is not None:
                transmitter.sigma = sigma
            if amplitude is not None:
                transmitter.amplitude = amplitude
            if mode is not None:
                transmitter.mode = mode

    def mark_measure(self):
        self.measure_from = len(self.cycles) + CLUSTER_LATENCY + LANE_LATENCY


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

def run_workload():
    stimulus = Stimulus(1)
    for lane, transmitter in enumerate(stimulus.transmitters):
        transmitter.sigma = 14.0 + 2.0 * lane
    stimulus.reset(16)
    stimulus.mark_measure()
    stimulus.symbols(2400)
    return stimulus


def run_gaps():
    stimulus = Stimulus(2)
    stimulus.set_noise(sigma=20.0)
    stimulus.reset(12)
    rng = stimulus.rng
    while stimulus.steps < 750:
        stimulus.symbols(rng.randint(1, 90))
        roll = rng.random()
        if roll < 0.12:
            stimulus.idle(rng.randint(100, 400))
        elif roll < 0.5:
            stimulus.idle(rng.randint(1, 3))
        else:
            stimulus.idle(rng.randint(4, 40))
    stimulus.symbols(300, gap_chance=0.3, gap_range=(1, 12))
    return stimulus


def run_config():
    stimulus = Stimulus(3)
    stimulus.set_noise(sigma=24.0)
    stimulus.reset(10)
    rng = stimulus.rng
    stimulus.symbols(120)

    # scale, clip and enable changes
    stimulus.packet(0xFF, scale=[rng.randint(40, 250) for _ in range(LANES)],
                    clip=[rng.randint(1, 31) for _ in range(LANES)])
    stimulus.symbols(60, gap_chance=0.1)
    stimulus.packet(0x5A, scale=200, clip=9, gap=3)
    stimulus.symbols(40)
    stimulus.packet(0x24, enable=0, clip=20)
    stimulus.symbols(50)

    # back-to-back packets
    stimulus.packet(0x0F, scale=96, clip=12)
    stimulus.packet(0xF0, scale=160, clip=25)
    stimulus.packet(0x24, enable=1, scale=128)
    stimulus.symbols(30)

    # truncated packets
    stimulus.header(0xFF)
    stimulus.symbols(1)
    stimulus.data(scale=17, clip=2)
    stimulus.symbols(20)
    stimulus.header(0x81)
    stimulus.idle(5)
    stimulus.symbols(1)
    stimulus.idle(2)
    stimulus.data(scale=250, clip=1, enable=0)
    stimulus.symbols(30)

    # malformed beats and beats without header
    stimulus.config_beat(0x1FF, 0)
    stimulus.data(scale=33, clip=3)
    stimulus.symbols(10)
    stimulus.config_beat(0x3FF, 0)
    stimulus.config_beat(0x0FF, 0)
    stimulus.config_beat(0x2FF | 1 << 10, 0)
    stimulus.config_beat(0x2FF, 1 << 40)
    stimulus.data(scale=44, clip=4)
    stimulus.symbols(10)
    stimulus.data(scale=55, clip=5)
    stimulus.idle(3)
    stimulus.symbols(15)

    # reserved bits in the data beat
    stimulus.header(0xFF)
    stimulus.data(scale=66, clip=6, reserved="i")
    stimulus.data(scale=67, clip=7)
    stimulus.symbols(12)
    stimulus.header(0xFF)
    stimulus.idle(1)
    stimulus.data(scale=68, clip=8, reserved="q")
    stimulus.symbols(12)

    # a second header taken as a data beat with reserved bits
    stimulus.header(0x03)
    stimulus.header(0xFC)
    stimulus.data(scale=70, clip=10)
    stimulus.symbols(12)

    # a dropped packet followed by a data beat shaped as a header
    stimulus.header(0xFF)
    stimulus.data(scale=71, clip=11, reserved="q")
    stimulus.config_beat(0x233, 0)
    stimulus.data(scale=150, clip=14)
    stimulus.symbols(40)

    # mixed traffic with packets at random places
    for _ in range(36):
        stimulus.symbols(rng.randint(1, 25), gap_chance=0.1)
        mask = rng.getrandbits(8)
        gap = rng.choice((0, 0, 1, 4))
        enables = [1 if rng.random() < 0.85 else 0 for _ in range(LANES)]
        stimulus.packet(mask, scale=[rng.randint(60, 220) for _ in range(LANES)],
                        clip=[rng.randint(0, 31) for _ in range(LANES)], enable=enables, gap=gap)
    stimulus.packet(0xFF, scale=128, clip=31, enable=1)
    stimulus.symbols(300, gap_chance=0.05)
    return stimulus


def run_erase():
    stimulus = Stimulus(4)
    stimulus.set_noise(sigma=22.0)
    stimulus.reset(10)
    stimulus.symbols(150)
    enables = [1] * LANES

    def enable(lane, value):
        enables[lane] = value
        stimulus.packet(1 << lane, enable=value)

    enable(2, 0)
    stimulus.symbols(40)
    enable(5, 0)
    stimulus.symbols(1)
    enable(5, 1)
    stimulus.symbols(30)
    enable(6, 0)
    stimulus.symbols(5)
    enable(6, 1)
    stimulus.symbols(200, gap_chance=0.05)
    enable(7, 0)
    stimulus.symbols(70)
    enable(2, 1)
    stimulus.symbols(64)
    enable(7, 1)
    stimulus.symbols(3)
    stimulus.packet(0x81, enable=0)
    stimulus.packet(0x7E, enable=0)
    stimulus.symbols(20)
    stimulus.packet(0xFF, enable=1)
    stimulus.symbols(300)
    return stimulus


def run_extreme():
    stimulus = Stimulus(5)
    stimulus.reset(10)
    stimulus.set_noise(sigma=0.0, lanes=[0])
    stimulus.set_noise(sigma=300.0, lanes=[1, 2])
    stimulus.set_noise(mode="rails", lanes=[3])
    stimulus.set_noise(mode="uniform", lanes=[4])
    stimulus.set_noise(sigma=40.0, amplitude=150, lanes=[5])
    stimulus.set_noise(sigma=0.0, amplitude=170, lanes=[6])
    stimulus.set_noise(sigma=120.0, lanes=[7])
    stimulus.packet(0xFF, scale=[128, 128, 255, 255, 200, 255, 96, 255])
    stimulus.symbols(500)
    stimulus.packet(0xFF, scale=[255, 1, 128, 64, 255, 128, 255, 2])
    stimulus.symbols(350)
    stimulus.set_noise(sigma=500.0, lanes=[0, 5])
    stimulus.packet(0x21, scale=255)
    stimulus.symbols(500)
    return stimulus


def run_slots():
    stimulus = Stimulus(6)
    stimulus.set_noise(sigma=18.0)
    stimulus.reset(10)
    variant = 0
    while stimulus.steps < 1150:
        stimulus.to_slot(62, gap_chance=0.05)
        kind = variant % 8
        if kind == 0:
            stimulus.symbols(1)
            stimulus.idle(1)
            stimulus.symbols(1)
            stimulus.idle(1)
            stimulus.symbols(1)
            stimulus.idle(1)
        elif kind == 1:
            stimulus.idle(2)
            stimulus.symbols(1)
            stimulus.packet(0xFF, clip=20 + variant % 11)
            stimulus.symbols(1)
        elif kind == 2:
            stimulus.symbols(1)
            stimulus.header(0xFF)
            stimulus.symbols(1)
            stimulus.data(scale=90, clip=3)
            stimulus.symbols(1)
            stimulus.packet(0xFF)
        elif kind == 3:
            stimulus.symbols(1)
            stimulus.packet(0x10, enable=0)
            stimulus.symbols(1)
            stimulus.packet(0x10, enable=1)
            stimulus.symbols(1)
        elif kind == 4:
            stimulus.symbols(2)
            stimulus.packet(0x09, enable=0, gap=1)
            stimulus.symbols(1)
            stimulus.packet(0x09, enable=1)
        elif kind == 5:
            stimulus.symbols(1)
            stimulus.idle(37)
            stimulus.symbols(1)
            stimulus.header(0x00)
            stimulus.data(scale=5)
            stimulus.symbols(1)
        elif kind == 6:
            stimulus.symbols(1)
            stimulus.packet(0x42, scale=180, clip=31)
            stimulus.symbols(1)
            stimulus.idle(4)
            stimulus.packet(0x42, scale=128)
        else:
            stimulus.idle(1)
            stimulus.symbols(1)
            stimulus.idle(1)
            stimulus.symbols(1)
            stimulus.header(0xFF)
        variant += 1
    stimulus.packet(0xFF)
    stimulus.symbols(290)
    return stimulus


def run_reset_symbol():
    stimulus = Stimulus(7)
    stimulus.set_noise(sigma=20.0)
    stimulus.reset(40)
    stimulus.symbols(1)
    stimulus.symbols(100, gap_chance=0.05)
    stimulus.packet(0xFF, scale=100, clip=7, enable=[1, 0, 1, 1, 1, 1, 0, 1])
    stimulus.symbols(300, gap_chance=0.05)

    # one-cycle pulse in mid-traffic
    stimulus.reset(1)
    stimulus.symbols(340)

    # longer reset in mid-traffic
    stimulus.packet(0x0F, scale=190, clip=4)
    stimulus.symbols(30)
    stimulus.reset(9)
    stimulus.symbols(330)
    stimulus.idle(20)

    # pulses during a gap and just behind a burst
    stimulus.reset(1, busy=False)
    stimulus.idle(3)
    stimulus.symbols(120)
    stimulus.reset(2)
    stimulus.symbols(310)
    return stimulus


def run_reset_config():
    stimulus = Stimulus(8)
    stimulus.set_noise(sigma=20.0)
    stimulus.reset(25)
    stimulus.packet(0xFF, scale=110, clip=12)
    stimulus.symbols(360, gap_chance=0.05)

    # header before a pulse, data beat right after it
    stimulus.header(0xFF)
    stimulus.reset(1)
    stimulus.data(scale=30, clip=2)
    stimulus.symbols(150)

    # header in the first cycle after a pulse
    stimulus.reset(1)
    stimulus.packet(0x33, scale=150, clip=9)
    stimulus.symbols(360, gap_chance=0.05)

    # data beat shaped as a header right after a longer reset
    stimulus.header(0xF0)
    stimulus.reset(6)
    stimulus.config_beat(0x2AA, 0)
    stimulus.data(scale=200, clip=17)
    stimulus.symbols(330)
    stimulus.packet(0x0F, clip=5)
    stimulus.symbols(30)
    stimulus.reset(3)
    stimulus.symbols(10)
    return stimulus


def run_corner():
    stimulus = Stimulus(9)
    stimulus.set_noise(sigma=25.0)
    stimulus.reset(10)
    rng = stimulus.rng
    stimulus.symbols(100)
    stimulus.packet(0x03, clip=0)
    stimulus.packet(0x0C, scale=0)
    stimulus.packet(0x30, scale=1, clip=1)
    stimulus.symbols(80)
    stimulus.packet(0x00, scale=3, clip=3, enable=0)
    stimulus.symbols(20)

    # all lanes disabled
    stimulus.packet(0xFF, enable=0, scale=128, clip=31)
    stimulus.symbols(150)
    stimulus.packet(0xFF, enable=1)
    stimulus.symbols(40)

    # idle beats flagged as configuration beats
    for _ in range(30):
        stimulus.cycles.append((1, 0, 1, 0x2FF, 0))
        stimulus.symbols(1)
    stimulus.packet(0x80, scale=255, clip=31)
    stimulus.set_noise(sigma=8.0, amplitude=34, lanes=[7])
    stimulus.symbols(100)
    stimulus.packet(0x0F, clip=0, scale=0)
    stimulus.symbols(rng.randint(250, 280))
    return stimulus


def run_levels():
    stimulus = Stimulus(10)
    for lane, transmitter in enumerate(stimulus.transmitters):
        transmitter.sigma = 14.0 + 4.0 * lane
    stimulus.reset(10)
    rng = stimulus.rng

    # every scale of each lane in a lane-specific order
    orders = []
    for lane in range(LANES):
        order = list(range(256))
        rng.shuffle(order)
        orders.append(order)
    for index in range(0, 256, 2):
        stimulus.packet(0xFF, scale=[orders[lane][index] for lane in range(LANES)],
                        clip=[rng.randint(12, 31) for _ in range(LANES)], gap=rng.choice((0, 0, 1)))
        stimulus.symbols(rng.randint(12, 24), gap_chance=0.05)
    stimulus.packet(0xFF, scale=128, clip=31)

    # each reserved bit of each lane drops a packet that would clip to 2
    for lane in range(LANES):
        positions = [("i", 10 * lane + bit) for bit in (8, 9)] + [("q", 10 * lane + bit) for bit in range(5, 9)]
        for position in positions:
            stimulus.header(rng.choice((0xFF, 0xFF ^ (1 << lane))))
            stimulus.data(scale=128, clip=2, reserved=position)
            stimulus.symbols(2)
    stimulus.symbols(300)
    return stimulus


def run_probe():
    stimulus = Stimulus(11)
    stimulus.set_noise(sigma=30.0)
    stimulus.reset(10)
    rng = stimulus.rng

    # A pattern symbol sits on an I level with z1 = 0 and has Q midway
    # between two Q levels. Then x1 = 0 wins every section, the trellis only
    # permutes the states, and a metric difference made by slot 63 or by a
    # probe lasts to the warm-up result and into the LLRs of the window before.
    # Probes take a smaller level and lie near +L or -L, where both levels of
    # one subset are about equally far, so the subset compares are close. One
    # pattern symbol per window is erased in some lanes.
    for _ in range(80):
        pattern_scales = [rng.randint(120, 253) for _ in range(LANES)]
        stimulus.packet(0xFF, scale=pattern_scales)
        slots = rng.sample(range(WINDOW - 1), 7)
        probe_slots = set(slots[1:])
        for slot in range(WINDOW):
            if slot == WINDOW - 1:
                stimulus.symbols(1)
            elif slot == slots[0]:
                erased = rng.randint(1, 255)
                stimulus.packet(erased, scale=pattern_scales, enable=0)
                stimulus.raw_symbol([(rng.choice((64, -192)), 0) for _ in range(LANES)])
                stimulus.packet(erased, scale=pattern_scales, enable=1)
            elif slot in probe_slots:
                probe_scales = [rng.randint(40, 180) for _ in range(LANES)]
                stimulus.packet(0xFF, scale=probe_scales)
                fields = []
                for scale in probe_scales:
                    level = scale_level(scale)
                    spread = 128 // level + 1
                    target_i = rng.choice((level, -level)) + rng.randint(-spread, spread)
                    if rng.random() < 0.5:
                        target_q = rng.choice((level, -level)) + rng.randint(-spread, spread)
                    else:
                        target_q = rng.choice((-3, -1, 1, 3)) * level + rng.randint(-6, 6)
                    fields.append((scaled_input(target_i, scale), scaled_input(target_q, scale)))
                stimulus.raw_symbol(fields)
                stimulus.packet(0xFF, scale=pattern_scales)
            else:
                stimulus.raw_symbol([(rng.choice((64, -192)), 0) for _ in range(LANES)])
    stimulus.packet(0xFF, scale=128)
    stimulus.symbols(300)
    return stimulus


RUNS = {
    "workload": run_workload,
    "gaps": run_gaps,
    "config": run_config,
    "erase": run_erase,
    "extreme": run_extreme,
    "slots": run_slots,
    "reset_symbol": run_reset_symbol,
    "reset_config": run_reset_config,
    "corner": run_corner,
    "levels": run_levels,
    "probe": run_probe,
}


# ---------------------------------------------------------------------------
# Writing
# ---------------------------------------------------------------------------

def write_run(name, stimulus, directory):
    cycles = stimulus.cycles
    if len(cycles) > DEPTH:
        raise SystemExit("%s: %d cycles exceed the testbench depth %d" % (name, len(cycles), DEPTH))
    statistics = LaneStatistics()
    outputs = cluster_cycles(cycles, statistics)
    measure_from = stimulus.measure_from if stimulus.measure_from is not None else len(cycles)
    folder = os.path.join(directory, name)
    os.makedirs(folder, exist_ok=True)
    header = "Generated by %s; do not edit" % COMMAND
    stimulus_words = [pack_stimulus(cycle, int(edge == len(cycles) - 1)) for edge, cycle in enumerate(cycles)]
    expected_words = [pack_expected(output, int(edge >= measure_from)) for edge, output in enumerate(outputs)]
    write_hex(os.path.join(folder, "stimulus.hex"), header, stimulus_words, STIMULUS_DIGITS)
    write_hex(os.path.join(folder, "expected.hex"), header, expected_words, EXPECTED_DIGITS)
    valid_beats = sum(output.valid for output in outputs)
    lane_beats = sum(bin(output.lane_valid).count("1") for output in outputs)
    resets = sum(1 for edge in range(1, len(cycles)) if cycles[edge][0] == 0 and cycles[edge - 1][0] == 1)
    symbols = sum(1 for cycle in cycles if cycle[0] and cycle[1] and not cycle[2])
    configuration = sum(1 for cycle in cycles if cycle[0] and cycle[1] and cycle[2])
    return ("%-13s %6d %7d %7d %6d %6d %7d %6d %6d %6d"
            % (name, len(cycles), symbols, configuration, resets, valid_beats, lane_beats,
               statistics.straddle_wrap, statistics.straddle_sign, statistics.alpha_growth // 256))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()
    lines = ["# Generated by %s; do not edit" % COMMAND,
             "# run         cycles symbols config resets  valid lanellr wrap255 str127  wraps"]
    for name in arguments.runs:
        line = write_run(name, RUNS[name](), arguments.out)
        print(line)
        lines.append(line)
    if set(arguments.runs) == set(RUNS):
        with open(os.path.join(arguments.out, "summary.txt"), "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
