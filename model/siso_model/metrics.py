# ===========================================================================
# metrics.py
# Point and subset metrics of one symbol
# ===========================================================================

from .code import POINTS

METRIC_MAX = 31
ZERO_POINTS = (0,) * 16
ZERO_SUBSETS = (0,) * 4


def dimension_metrics(value, level):
    distances = []
    for index in range(4):
        k = 2 * index - 3
        distances.append(k * k * level * level - 2 * k * level * value)
    smallest = min(distances)
    return [min(METRIC_MAX, (distance - smallest) >> 10) for distance in distances]


_cache = {}


def symbol_metrics(value_i, value_q, level):
    """Point metrics in POINTS order and the four subset metrics."""
    key = (value_i, value_q, level)
    found = _cache.get(key)
    if found is not None:
        return found
    metrics_i = dimension_metrics(value_i, level)
    metrics_q = dimension_metrics(value_q, level)
    points = tuple(min(METRIC_MAX, metrics_i[p[4]] + metrics_q[p[5]]) for p in POINTS)
    subsets = tuple(min(points[4 * c:4 * c + 4]) for c in range(4))
    _cache[key] = (points, subsets)
    return points, subsets
