# Satinwood-RCE flow settings

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow

export PLATFORM = asap7
export DESIGN_NAME = rce
export DESIGN_NICKNAME = rce

# Design sources
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))" 2>/dev/null))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/rce_func.sdc

# Later stages lose SDC_FILE, so the timing hooks read this one.
export FUNCTIONAL_SDC = $(SDC_FILE)

# Scan enable and test mode stay free in the flow so that shift paths get hold repair.
export TEST_PORTS_FREE = 1

# Macros
FAKERAM_NAMES = fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach name,$(FAKERAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(FAKERAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synchronizers.tcl

# Timing corners and wires
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/wire_rc.tcl
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Floorplan
export OUTLINE_UTILIZATION = 0.56
export OUTLINE_ASPECT = 1.4
export OUTLINE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export CHANNEL_WIDTH = 10
export NORTH_STRIP = 5.4
# Gap between the stacked macros of the west column, whose top pins would
# otherwise meet the macro above within M4 spacing (ten M4 tracks)
export MACRO_COLUMN_GAP = 0.48
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl

# Placement
export PLACE_DENSITY = 0.62
export FULL_ADDER_PADDING = 18
export HALF_ADDER_PADDING = 6
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/seed_placement.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_done.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place_prepare.tcl
export SCAN_CHAINS_CORE = 15
export SCAN_CHAINS_RING = 1

# Clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CLOCK_GATE_LEAVES = 24
export SRAM_CLOCK_LEAD = 1
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_finish.tcl

# Repair overfixes slew and capacitance, because placement estimates miss
# the detours of the routed nets
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_prepare.tcl

# Long nets otherwise go to M2 and M3, whose resistance the placement estimate
# does not see, and gated clock leaves then reach 800 ps of slew
export ENABLE_RESISTANCE_AWARE = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/layer_rc.tcl
