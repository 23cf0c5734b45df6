# DESIGN
export DESIGN_NAME = trk_slice
export DESIGN_NICKNAME = trk_slice
export PLATFORM = ihp-sg13g2

SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# THREADS
# Runs repeat exactly only at a fixed thread count.
export NUM_CORES = 6

include $(SLICE_FLOW_DIR)/sources.mk
export VERILOG_FILES = $(SLICE_RTL_FILES)
export SDC_FILE = $(SLICE_ROOT)/constraints/trk_slice.sdc

# MACROS AND CORNERS
SRAM_NAME = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM_NAME).lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
# Wire estimates at sign-off's capacitance scale for each corner
export LAYER_PARASITICS_FILE = $(SLICE_FLOW_DIR)/corner_rc.tcl

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL ?= 0
export ABC_AREA ?= 1
export ABC_CLOCK_PERIOD_IN_PS = 7273
# Without this ABC takes input pads as buffers.
export DONT_USE_CELLS = sg13g2_IOPad*

# FLOORPLAN
# Die and core come from the measured cell area after scan replacement (size_core.tcl).
SLICE_CORE_AREA_FILE = $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/core_area.mk
-include $(SLICE_CORE_AREA_FILE)
export REMOVE_ABC_BUFFERS = 1
# Signal layers, read by the router model from the floorplan on
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(SLICE_FLOW_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(SLICE_FLOW_DIR)/rows.tcl
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW_DIR)/read_registers.tcl
export PRE_IO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export GPL_TIMING_DRIVEN ?= 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/connect_supplies.tcl
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_RESIZE_TCL = $(SLICE_FLOW_DIR)/repair_placed.tcl
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.03
export TNS_END_PERCENT = 100
# Every repair_design of the flow overfixes by these percentages, since nets that detour through
# the channels beside the track macro come out longer from detailed routing than any estimate.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20


# CLOCK TREE, ROUTING AND VIEWS
include $(SLICE_FLOW_DIR)/backend.mk
