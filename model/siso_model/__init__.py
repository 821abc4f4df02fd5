# ===========================================================================
# __init__.py
# Bit-exact model of the Finke-SISO cluster
# ===========================================================================

from .code import encode, channel, map_label, random_bits, parity_violations
from .lane import lane_steps, lane_cycles, LANE_LATENCY, WINDOW
from .spine import cluster_cycles, CLUSTER_LATENCY, LANES
