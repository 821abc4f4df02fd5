# ===========================================================================
# config.mk
# Cluster top-level settings of grade g12
# ===========================================================================

# Grade g12 takes the top's settings of grade g10 and changes those below.
include $(dir $(lastword $(MAKEFILE_LIST)))../siso_cluster/config.mk

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

export SDC_FILE               = $(TOP_ROOT)/constraints/siso_cluster_g12_flow.sdc
export TOP_FLOW_SDC           = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 833

# ---------------------------------------------------------------------------
# Corners and cells
# ---------------------------------------------------------------------------

# Synthesis maps to RVT and LVT, and repair swaps cells on failing paths
# to SLVT.
export ASAP7_USE_VT           = RVT LVT SLVT
