# ===========================================================================
# lane.py
# Windowed max-log forward-backward lane model
# ===========================================================================

from .code import BRANCHES, POINTS, PREDECESSORS, STATES, SUCCESSORS
from .metrics import ZERO_POINTS, ZERO_SUBSETS, symbol_metrics

WINDOW = 64
LANE_LATENCY = 266
PIN_LATENCY = 2
ZERO_LLRS = (0, 0, 0)


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def saturate8(value):
    return max(-128, min(127, value))


# ---------------------------------------------------------------------------
# Modulo-256 recursions
# ---------------------------------------------------------------------------

def modulo_min(first, second):
    return first if signed8(first - second) <= 0 else second


def forward_modulo(alpha, subsets):
    result = []
    for target in range(STATES):
        (state_a, subset_a), (state_b, subset_b) = PREDECESSORS[target]
        sum_a = (alpha[state_a] + subsets[subset_a]) & 0xFF
        sum_b = (alpha[state_b] + subsets[subset_b]) & 0xFF
        result.append(modulo_min(sum_a, sum_b))
    return result


def backward_modulo(beta, subsets):
    result = []
    for source in range(STATES):
        (state_a, subset_a), (state_b, subset_b) = SUCCESSORS[source]
        sum_a = (beta[state_a] + subsets[subset_a]) & 0xFF
        sum_b = (beta[state_b] + subsets[subset_b]) & 0xFF
        result.append(modulo_min(sum_a, sum_b))
    return result


def llrs_modulo(alpha, points, beta):
    rebased_alpha = [signed8(alpha[s] - alpha[0]) for s in range(STATES)]
    rebased_beta = [signed8(beta[s] - beta[0]) for s in range(STATES)]
    best = [None] * 4
    for state, target, subset, _ in BRANCHES:
        total = rebased_alpha[state] + rebased_beta[target]
        if best[subset] is None or total < best[subset]:
            best[subset] = total
    return bit_llrs([best[p[0]] + points[index] for index, p in enumerate(POINTS)])


def bit_llrs(point_totals):
    llrs = []
    for bit in (1, 2, 3):
        best_zero = min(t for t, p in zip(point_totals, POINTS) if p[bit] == 0)
        best_one = min(t for t, p in zip(point_totals, POINTS) if p[bit] == 1)
        llrs.append(saturate8(best_one - best_zero))
    return tuple(llrs)


# ---------------------------------------------------------------------------
# Unbounded reference recursions
# ---------------------------------------------------------------------------

def forward_integer(alpha, subsets):
    return [min(alpha[s] + subsets[c] for s, c in PREDECESSORS[t]) for t in range(STATES)]


def backward_integer(beta, subsets):
    return [min(beta[t] + subsets[c] for t, c in SUCCESSORS[s]) for s in range(STATES)]


def llrs_integer(alpha, points, beta):
    """Max-log a posteriori output over all 64 edges of the section."""
    edge_totals = [None] * 16
    for state, target, subset, _ in BRANCHES:
        for index in range(4 * subset, 4 * subset + 4):
            total = alpha[state] + points[index] + beta[target]
            if edge_totals[index] is None or total < edge_totals[index]:
                edge_totals[index] = total
    return bit_llrs(edge_totals)


ARITHMETIC = {
    "modulo": (forward_modulo, backward_modulo, llrs_modulo),
    "integer": (forward_integer, backward_integer, llrs_integer),
}


# ---------------------------------------------------------------------------
# Lane at step level
# ---------------------------------------------------------------------------

class LaneStatistics:
    def __init__(self):
        self.llr_count = 0
        self.straddle_wrap = 0
        self.straddle_sign = 0
        self.alpha_growth = 0

    def observe(self, vector):
        high = max(vector)
        low = min(vector)
        if low < 64 and high >= 192:
            self.straddle_wrap += 1
        if low <= 127 < high and low >= 64 and high < 192:
            self.straddle_sign += 1

    def merge(self, other):
        self.llr_count += other.llr_count
        self.straddle_wrap += other.straddle_wrap
        self.straddle_sign += other.straddle_sign
        self.alpha_growth += other.alpha_growth


def step_metrics(steps):
    metrics = []
    for erase, value_i, value_q, level in steps:
        if erase:
            metrics.append((ZERO_POINTS, ZERO_SUBSETS))
        else:
            metrics.append(symbol_metrics(value_i, value_q, level))
    return metrics


def window_betas(metrics, window, backward):
    """beta_{i+1} of every slot i of a window, from a warm-up over the next window."""
    beta = [0] * STATES
    start = WINDOW * (window + 1)
    for slot in range(WINDOW - 1, -1, -1):
        beta = backward(beta, metrics[start + slot][1])
    betas = [None] * WINDOW
    start = WINDOW * window
    for slot in range(WINDOW - 1, -1, -1):
        betas[slot] = beta
        beta = backward(beta, metrics[start + slot][1])
    return betas


def lane_steps(steps, arithmetic="modulo", statistics=None):
    """Per-step lane inputs (erase, yI, yQ, L) since reset to per-step outputs (valid, (x1, x2, x3))."""
    forward, backward, llrs = ARITHMETIC[arithmetic]
    metrics = step_metrics(steps)
    outputs = []
    alpha = [0] * STATES
    unbounded = [0] * STATES
    betas = None
    betas_window = None
    for step in range(len(steps)):
        symbol = step - LANE_LATENCY
        if symbol < 0:
            outputs.append((False, ZERO_LLRS))
            continue
        window, slot = divmod(symbol, WINDOW)
        if betas_window != window:
            betas = window_betas(metrics, window, backward)
            betas_window = window
        points, subsets = metrics[symbol]
        if steps[symbol][0]:
            outputs.append((False, ZERO_LLRS))
        else:
            outputs.append((True, llrs(alpha, points, betas[slot])))
            if statistics is not None:
                statistics.llr_count += 1
                statistics.observe(alpha)
                statistics.observe(betas[slot])
        alpha = forward(alpha, subsets)
        if statistics is not None:
            unbounded = forward_integer(unbounded, subsets)
    if statistics is not None:
        statistics.alpha_growth += min(unbounded)
    return outputs


# ---------------------------------------------------------------------------
# Lane at its pins
# ---------------------------------------------------------------------------

def lane_cycles(cycles):
    """Per-cycle pin inputs (rst_n, in_valid, in_erase, in_i, in_q, in_level) to
    per-cycle outputs (out_valid, out_llr) after each edge; None where unknown."""
    count = len(cycles)
    outputs = [None] * count
    known_from = None
    for edge, cycle in enumerate(cycles):
        if not cycle[0]:
            known_from = edge + 1 if known_from is None else known_from
    segments = []
    current = None
    for edge, (reset_n, valid, erase, value_i, value_q, level) in enumerate(cycles):
        if not reset_n:
            current = None
            continue
        if current is None:
            current = []
            segments.append(current)
        if valid:
            current.append((edge, (erase, value_i, value_q, level)))
    emitted = {}
    for segment in segments:
        results = lane_steps([step for _, step in segment])
        for (edge, _), result in zip(segment, results):
            emitted[edge + PIN_LATENCY] = result
    for edge in range(count):
        if known_from is None or edge < known_from:
            continue
        low_now = not cycles[edge][0]
        low_before = edge > 0 and not cycles[edge - 1][0]
        result = emitted.get(edge)
        if low_now or low_before or result is None or not result[0]:
            outputs[edge] = (0, 0)
        else:
            word = 0
            for position, llr in enumerate(result[1]):
                word |= (llr & 0xFF) << (8 * position)
            outputs[edge] = (1, word)
    return outputs
