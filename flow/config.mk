export DESIGN_NAME = kapok_trig
export PLATFORM = asap7

export FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints

# the flow reads the SDC under its own name too, since stages unset SDC_FILE
export FLOW_SDC = $(CONSTRAINTS_DIR)/kapok_trig_flow.sdc
export SDC_FILE = $(FLOW_SDC)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export POST_SYNTH_TCL = $(FLOW_DIR)/check_constraints.tcl

# macros, typical views only
MACRO_NAMES = fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# The outline was fixed at RTL freeze from 1.0's synthesis, and later releases
# keep it, since the specification limits the die to 24,605 um2.
export DIE_AREA = 0 0 171.936 143.100
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/pre_floorplan.tcl
# pins are placed with the floorplan, so the flow's own pin step is skipped
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export POST_TAPCELL_TCL = $(FLOW_DIR)/revision_pairs.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_grid.tcl

# routing: signals up to M7, M8 and M9 carry the supply mesh alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl

# clock tree, then repair against the tree's own latencies
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 0
# Routing took a placement buffer's slew to 340 ps, over the 304 ps that a 5%
# margin held it to on estimated wires. The buffer drove 105 mask-test inputs
# of one configuration bit, spread over 20 um, and such long nets need 20% on
# the estimate to stay 5% under Liberty's 320 ps once extracted.
export SLEW_MARGIN = 20
# report_checks through the clock muxes ahead of the reference pins does not end
export SKIP_REPORT_METRICS = 1
