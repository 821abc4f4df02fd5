# ===========================================================================
# spine.py
# Cycle model of the cluster ports
# ===========================================================================

from .lane import LaneStatistics, lane_steps

LANES = 8
INBOUND = 4
OUTBOUND = 4
LANE_PIN_TO_PIN = 2
CLUSTER_LATENCY = 1 + INBOUND + LANE_PIN_TO_PIN + OUTBOUND
START_CODE = 2
SCALE_UNITY = 128
CLIP_FULL = 31
STATION_CLIP = 31


# ---------------------------------------------------------------------------
# Configuration
# ---------------------------------------------------------------------------

class Configuration:
    def __init__(self):
        self.scale = [SCALE_UNITY] * LANES
        self.clip = [CLIP_FULL] * LANES
        self.enable = [1] * LANES
        self.header = None

    def copy(self):
        other = Configuration()
        other.scale = list(self.scale)
        other.clip = list(self.clip)
        other.enable = list(self.enable)
        other.header = self.header
        return other


def is_header(word_i, word_q):
    return (word_i >> 8) == START_CODE and word_q == 0


def has_reserved_bits(word_i, word_q):
    for lane in range(LANES):
        if (word_i >> (10 * lane + 8)) & 0x3:
            return True
        if (word_q >> (10 * lane + 5)) & 0xF:
            return True
    return False


def parse_beat(state, configuration_beat, word_i, word_q):
    """State after the edge that follows an accepted beat."""
    result = state.copy()
    if not configuration_beat:
        result.header = None
        return result
    if state.header is None:
        if is_header(word_i, word_q):
            result.header = word_i & 0xFF
        return result
    result.header = None
    if has_reserved_bits(word_i, word_q):
        return result
    for lane in range(LANES):
        if (state.header >> lane) & 1:
            result.scale[lane] = (word_i >> (10 * lane)) & 0xFF
            result.clip[lane] = (word_q >> (10 * lane)) & 0x1F
            result.enable[lane] = (word_q >> (10 * lane + 9)) & 0x1
    return result


# ---------------------------------------------------------------------------
# Scaling and clipping
# ---------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def scale_value(value, scale):
    return max(-512, min(511, (value * scale + 64) >> 7))


def scale_level(scale):
    return min(127, (64 * scale + 64) >> 7)


def clip_llr(llr, clip):
    llr = max(-STATION_CLIP, min(STATION_CLIP, llr))
    return max(-clip, min(clip, llr))


def lane_symbol(configuration, lane, word_i, word_q):
    scale = configuration.scale[lane]
    value_i = to_signed(word_i >> (10 * lane), 10)
    value_q = to_signed(word_q >> (10 * lane), 10)
    return (0 if configuration.enable[lane] else 1,
            scale_value(value_i, scale),
            scale_value(value_q, scale),
            scale_level(scale))


# ---------------------------------------------------------------------------
# Cluster
# ---------------------------------------------------------------------------

class Expected:
    """Port outputs after one edge, with what the bench may judge."""

    def __init__(self):
        self.judged = False
        self.valid = 0
        self.data = 0
        self.lane_valid = 0


def cluster_cycles(cycles, statistics=None):
    """Per-cycle port inputs (rst_n, sym_valid, sym_cfg, sym_i, sym_q) to the
    expected port outputs after each edge."""
    count = len(cycles)

    # configuration state after each edge
    states = [None] * count
    for edge in range(1, count):
        reset_n, valid, configuration_beat, word_i, word_q = cycles[edge - 1]
        if not reset_n:
            states[edge] = Configuration()
        elif states[edge - 1] is None:
            states[edge] = None
        elif valid:
            states[edge] = parse_beat(states[edge - 1], configuration_beat, word_i, word_q)
        else:
            states[edge] = states[edge - 1]

    # symbol beats grouped by reset
    segments = []
    current = None
    for edge, (reset_n, valid, configuration_beat, word_i, word_q) in enumerate(cycles):
        if not reset_n:
            current = None
            continue
        if states[edge] is None:
            continue
        if current is None:
            current = []
            segments.append(current)
        if valid and not configuration_beat:
            current.append((edge, [lane_symbol(states[edge], lane, word_i, word_q) for lane in range(LANES)]))

    # lanes
    slots = {}
    for segment in segments:
        per_lane = []
        for lane in range(LANES):
            lane_statistics = LaneStatistics() if statistics is not None else None
            per_lane.append(lane_steps([symbols[lane] for _, symbols in segment], statistics=lane_statistics))
            if statistics is not None:
                statistics.merge(lane_statistics)
        for index, (edge, _) in enumerate(segment):
            slots[edge + CLUSTER_LATENCY] = (edge, [per_lane[lane][index] for lane in range(LANES)])

    # port outputs
    low_edges = [edge for edge in range(count) if not cycles[edge][0]]
    first_reset = low_edges[0] if low_edges else count
    outputs = []
    for edge in range(count):
        expected = Expected()
        if edge > first_reset:
            expected.judged = True
        slot = slots.get(edge)
        if slot is not None and expected.judged:
            beat_edge, lane_results = slot
            killed = any(not cycles[e][0] for e in range(beat_edge + 1, edge))
            if not killed:
                clip = states[edge - 2].clip
                for lane, (lane_valid, llrs) in enumerate(lane_results):
                    if not lane_valid:
                        continue
                    expected.lane_valid |= 1 << lane
                    for position, llr in enumerate(llrs):
                        field = clip_llr(llr, clip[lane]) & 0x3F
                        expected.data |= field << (18 * lane + 6 * position)
        expected.valid = 1 if expected.lane_valid else 0
        outputs.append(expected)
    return outputs
