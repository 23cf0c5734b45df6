export DESIGN_NAME = trk_chip
export DESIGN_NICKNAME = trk_chip
export PLATFORM = ihp-sg13g2
export NUM_CORES = 6

CHIP_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
CHIP_FLOW = $(CHIP_ROOT)/flow/chip
CHIP_RTL_DIR ?= $(CHIP_ROOT)/rtl/chip
SLICE_VIEWS ?= $(CHIP_ROOT)/build/flow/trk_chip/slice_standin
SRAM = RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LIBS = $(CHIP_ROOT)/build/flow/trk_chip/sram_views

export SDC_FILE = $(CHIP_ROOT)/constraints/trk_chip.sdc
export CHIP_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 7273

# SYNTHESIS
export VERILOG_FILES = $(sort $(wildcard $(CHIP_RTL_DIR)/*.sv)) $(sort $(wildcard $(CHIP_ROOT)/rtl/common/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = trk_slice
export ABC_AREA = 1
# The pads' outside pins are inout, so a port seems undriven to Yosys. Buffers inserted there
# would sit between pad and port, outside the pad ring.
export SYNTH_INSBUF = 0
export DONT_USE_CELLS = sg13g2_IOPad*
# The buffers' Liberty gives A_DOUT a max_capacitance in farads under a pF unit, which stops the
# resizer (RSZ-0169). chip.mk writes run-time copies with the limit in pF (0.064).
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef $(SLICE_VIEWS)/trk_slice.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS)/$(SRAM)_typ_1p20V_25C.lib $(SLICE_VIEWS)/trk_slice_typ.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIBS)/$(SRAM)_slow_1p08V_125C.lib $(SLICE_VIEWS)/trk_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_LIBS)/$(SRAM)_fast_1p32V_m55C.lib $(SLICE_VIEWS)/trk_slice_fast.lib
export CORNERS = slow fast

# FLOORPLAN
# Strips around the slice array and the channels inside it, derived in doc/plan.rst. The north
# strip takes the rest of the core height.
export CHIP_WEST_STRIP = 70.08
export CHIP_EAST_STRIP = 99.36
export CHIP_SOUTH_STRIP = 177.66
export CHIP_CHANNEL_X = 20.16
export CHIP_CHANNEL_Y = 18.9
export DIE_AREA = 0 0 2838.24 3061.80
export CORE_AREA = 370.08 370.44 2468.16 2691.36
export FOOTPRINT_TCL = $(CHIP_FLOW)/pad.tcl
export DONT_BUFFER_PORTS = 1
export POST_FLOORPLAN_TCL = $(CHIP_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(CHIP_FLOW)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(CHIP_FLOW)/capture.tcl
export TAPCELL_TCL = $(CHIP_FLOW)/tapcell.tcl
export PDN_TCL = $(CHIP_FLOW)/pdn.tcl
export CHIP_BUFFER_STRAP_PITCH = 36.0

# PLACEMENT
# Wire estimates at sign-off's capacitance for each corner, from here to the route
export LAYER_PARASITICS_FILE = $(CHIP_FLOW)/corner_rc.tcl
# The top's cells fill 57.5% of the free rows at global placement, corner reserve included. At 0.60
# the densest 100 um windows came to 71 to 72% after placement, and at 0.58 they stay under the
# 70% bound (runs, Release 1.0.1).
export PLACE_DENSITY = 0.58
# At the default target overflow of 0.1 the placer left about 200 cells over the slices, whose
# logic was then split across the array when they were moved beside it. At 0.03 it diverged once
# (GPL-0305) after its routability phase had inflated the cells by 11%.
export GLOBAL_PLACEMENT_ARGS = -overflow 0.04
export GPL_TIMING_DRIVEN = 1
# Routability-driven placement is off: with the receivers' slip check and the snapshot buffers'
# shot queue it packed the west strip's windows at slices 0 and 1's event pins to 71.0% on the
# stand-in views, over the 70% bound.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(CHIP_FLOW)/place_setup.tcl
# Chains are stitched after global placement, which the pad ring leaves as the first placement.
export POST_GLOBAL_PLACE_TCL = $(CHIP_FLOW)/scan_stitch.tcl
# Ring buffers stand on their sinks' side of a corner, this far along it (ring_buffers.tcl).
export CHIP_RING_REACH = 40.0
export POST_RESIZE_TCL = $(CHIP_FLOW)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(CHIP_FLOW)/array_keepout.tcl
export POST_DETAIL_PLACE_TCL = $(CHIP_FLOW)/place_report.tcl
export CHIP_SETUP_MARGIN = 0.0
export SKIP_REPORT_METRICS = 0

include $(CHIP_FLOW)/backend.mk
