# ===========================================================================
# config.mk
# Lane partition settings of grade g12
# ===========================================================================

# Grade g12 takes the lane's settings of grade g10 and changes those below.
export ASAP7_USE_VT ?= RVT LVT SLVT

include $(dir $(DESIGN_CONFIG))../siso_lane/config.mk

# ---------------------------------------------------------------------------
# Sources and constraints
# ---------------------------------------------------------------------------

export SDC_FILE      = $(LANE_ROOT)/constraints/siso_lane_g12_flow.sdc
export LANE_FLOW_SDC = $(SDC_FILE)

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The outline and pins are those of release 1.1, whatever the netlist's
# area, since the grade is a drop-in for it.
export PRE_FLOORPLAN_TCL =
export DIE_AREA          = 0 0 77.760 86.400
export CORE_AREA         = 0.432 0.540 77.328 85.860
export PDN_TCL           = $(LANE_SCRIPTS)/lane_pdn_g12.tcl
