# ===========================================================================
# config.mk
# Lane partition settings for OpenROAD-flow-scripts
# ===========================================================================

export DESIGN_NAME     = siso_lane
export DESIGN_NICKNAME = siso_lane
export PLATFORM        = asap7

LANE_ROOT    := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export LANE_SCRIPTS = $(LANE_ROOT)/flow/scripts
ASAP7_DIR     = $(FLOW_HOME)/platforms/asap7

# ---------------------------------------------------------------------------
# Sources and constraints
# ---------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES     ?= $(sort $(wildcard $(LANE_ROOT)/rtl/lane/*.sv)) \
                            $(LANE_ROOT)/rtl/common/siso_clock_gate.sv
export SDC_FILE           = $(LANE_ROOT)/constraints/siso_lane_flow.sdc

# ORFS unsets SDC_FILE after synthesis, so the clock tree hook reads this
export LANE_FLOW_SDC      = $(SDC_FILE)

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

LANE_MACROS = fakeram7_64x28 fakeregfile_64x64

export ADDITIONAL_LEFS = $(foreach macro,$(LANE_MACROS),$(ASAP7_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(LANE_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)

# Neither macro has a layout in the kit, only an abstract, so the GDS
# merge must accept them empty.
export GDS_ALLOW_EMPTY = fake.*

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# Synthesis maps at the slow corner; the platform's default is the fast one.
# The first flavour named also gives the flops and the clock buffers.
export CORNER         = WC
export ASAP7_USE_VT  ?= RVT LVT
export ADDER_MAP_FILE =

# Yosys keeps its own ABC pass. With -noabc this lane came out 2% larger
# and missed setup by more after placement.
export SYNTH_ARGS    ?=

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

# The macros have only a typical view, which serves both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

export LANE_UTILIZATION    = 52
export LANE_MACRO_HALO     = 1.0
export LANE_MACRO_GAP      = 0.54
export LANE_MACRO_CHANNEL  = 3.0
export PRE_FLOORPLAN_TCL   = $(LANE_SCRIPTS)/lane_outline.tcl
export FOOTPRINT_TCL       = $(LANE_SCRIPTS)/lane_pins.tcl
export POST_FLOORPLAN_TCL  = $(LANE_SCRIPTS)/lane_scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LANE_SCRIPTS)/lane_macros.tcl
export PDN_TCL             = $(LANE_SCRIPTS)/lane_pdn.tcl

export MACRO_ROWS_HALO_X   = $(LANE_MACRO_CHANNEL)
export MACRO_ROWS_HALO_Y   = $(LANE_MACRO_HALO)

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M5

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY          ?= 0.62
export POST_GLOBAL_PLACE_TCL   = $(LANE_SCRIPTS)/lane_scan_stitch.tcl
export POST_RESIZE_TCL         = $(LANE_SCRIPTS)/lane_place_repair.tcl
export LANE_SCAN_CHAINS        = 4
export LANE_PORT_BUFFER        = BUFx2_ASAP7_75t_R

# Detailed routing takes about 5 ps of hold from the global-route figure,
# and the top's flat timing a few more, so hold is repaired to 15 ps.
export TNS_END_PERCENT         = 100
export HOLD_SLACK_MARGIN       = 15
export SETUP_SLACK_MARGIN      = 0

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(LANE_SCRIPTS)/lane_pre_cts.tcl
export POST_CTS_TCL           = $(LANE_SCRIPTS)/lane_post_cts.tcl

# ---------------------------------------------------------------------------
# Route and final report
# ---------------------------------------------------------------------------

export POST_GLOBAL_ROUTE_TCL = $(LANE_SCRIPTS)/lane_corner_slack.tcl
export POST_FINAL_REPORT_TCL = $(LANE_SCRIPTS)/lane_final_report.tcl
