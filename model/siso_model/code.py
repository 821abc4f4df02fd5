# ===========================================================================
# code.py
# Trellis code, encoder and 16QAM mapper
# ===========================================================================

import random

STATES = 8
UNITY_AMPLITUDE = 64
INPUT_MIN = -512
INPUT_MAX = 511


# ---------------------------------------------------------------------------
# Trellis
# ---------------------------------------------------------------------------

def state_bits(state):
    return state & 1, (state >> 1) & 1, (state >> 2) & 1


def successor(state, x1):
    r1, r2, r3 = state_bits(state)
    return 4 * r1 + 2 * (r3 ^ x1) + (r2 ^ r1)


def branch_subset(state, x1):
    return 2 * x1 + (state & 1)


def build_branches():
    branches = []
    for state in range(STATES):
        for x1 in (0, 1):
            branches.append((state, successor(state, x1), branch_subset(state, x1), x1))
    return branches


# (state, next state, subset, x1) for the 16 branches of one section
BRANCHES = build_branches()

# predecessors of each state as (state, subset) pairs
PREDECESSORS = [[(s, c) for (s, t, c, _) in BRANCHES if t == target] for target in range(STATES)]

# successors of each state as (next state, subset) pairs
SUCCESSORS = [[(t, c) for (s, t, c, _) in BRANCHES if s == source] for source in range(STATES)]


# ---------------------------------------------------------------------------
# Labels and points
# ---------------------------------------------------------------------------

def level_indices(z3, z2, z1, z0):
    return 2 * z2 + z1, 2 * z3 + (z1 ^ z0)


def build_points():
    points = []
    for subset in range(4):
        z1 = subset >> 1
        z0 = subset & 1
        for z3 in (0, 1):
            for z2 in (0, 1):
                index_i, index_q = level_indices(z3, z2, z1, z0)
                points.append((subset, z1, z2, z3, index_i, index_q))
    return points


# (subset, x1, x2, x3, uI, uQ) for the 16 points
POINTS = build_points()


# ---------------------------------------------------------------------------
# Transmitter
# ---------------------------------------------------------------------------

class Encoder:
    def __init__(self, state=0):
        self.state = state

    def step(self, x1):
        z0 = self.state & 1
        self.state = successor(self.state, x1)
        return x1, z0


def encode(bits, state=0):
    """Bits are (x1, x2, x3) tuples; returns (z3, z2, z1, z0) labels."""
    encoder = Encoder(state)
    labels = []
    for x1, x2, x3 in bits:
        z1, z0 = encoder.step(x1)
        labels.append((x3, x2, z1, z0))
    return labels


def map_label(label, amplitude=UNITY_AMPLITUDE):
    index_i, index_q = level_indices(*label)
    return (2 * index_i - 3) * amplitude, (2 * index_q - 3) * amplitude


def saturate(value, low, high):
    return max(low, min(high, value))


def channel(labels, amplitude=UNITY_AMPLITUDE, sigma=0.0, rng=None):
    """Received 10-bit I and Q words for labels, with AWGN of deviation sigma."""
    rng = rng or random.Random(1)
    received = []
    for label in labels:
        level_i, level_q = map_label(label, amplitude)
        if sigma > 0.0:
            level_i += rng.gauss(0.0, sigma)
            level_q += rng.gauss(0.0, sigma)
        received.append((saturate(int(round(level_i)), INPUT_MIN, INPUT_MAX),
                         saturate(int(round(level_q)), INPUT_MIN, INPUT_MAX)))
    return received


def random_bits(count, rng):
    return [(rng.getrandbits(1), rng.getrandbits(1), rng.getrandbits(1)) for _ in range(count)]


# ---------------------------------------------------------------------------
# Parity check
# ---------------------------------------------------------------------------

def parity_violations(z1_bits, z0_bits, h0=0o13, h1=0o04):
    """Times n >= degree at which the parity-check sum of h0 and h1 is not zero."""
    degree = max(h0.bit_length(), h1.bit_length()) - 1
    violations = []
    for n in range(degree, len(z0_bits)):
        total = 0
        for i in range(degree + 1):
            if (h0 >> i) & 1:
                total ^= z0_bits[n - i]
            if (h1 >> i) & 1:
                total ^= z1_bits[n - i]
        if total:
            violations.append(n)
    return violations
