# Satinwood-RCE compact derivative flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export DERIVATIVE = compact

# Updated kit
KIT_DIR ?= $(PROJECT_DIR)/build/kit
ifeq ($(wildcard $(KIT_DIR)/banned_cells.txt),)
  $(error $(KIT_DIR) holds no updated kit; run make kit-update first)
endif

# Every Liberty list of the platform, the synthesis corner's among them, is
# read from the kit's copies, which mark the banned cells dont_use
export LIB_DIR = $(KIT_DIR)/lib
export LAYER_PARASITICS_FILE = $(KIT_DIR)/layer_rc.tcl

# The platform sets the extraction rules after this file is read
override export RCX_RULES = $(KIT_DIR)/rcx_patterns.rules

# Floorplan
export OUTLINE_UTILIZATION = 0.64
export OUTLINE_ASPECT = 1.3

# The trig table stays under the range column, which at 1.3 : 1 leaves 21 um
# of west edge for the pose and score pins. TRIG_TABLE_IN_ROW = 1 would stand
# it in the macro row instead, which needs a core at least 216 um wide.
export TRIG_TABLE_IN_ROW = 0

# Channel widths from the global route of the base, where a bank pair's
# channel carried at most 451 vertical routes and about 100 more return-path
# nets ran over the macros; 551 routes at 90% of 61.7 tracks per um need
# 9.9 um
export WEST_CHANNEL_WIDTH = 6.0
export CHANNEL_WIDTH = 10.0

# Placement
# Spread the cells over the whole band: the target density stands a tenth of
# the free room above the band's own utilization, where the base's fixed 0.62
# left a quarter of its band, the south-east corner most of all, nearly empty
export PLACE_DENSITY_LB_ADDON = 0.10

# Clock tree: the port-register step lifts the long-wire chains only, each
# level judged by the worst offset of all port registers of the clock
# (flow/port_skew_global.tcl). The base's group-by-group moves left the
# derivative's port registers further from the mean than the tree had built
# them (55.1 ps before, 83.0 ps after at SS, compact-3).
export PORT_SKEW_JUDGE = global
