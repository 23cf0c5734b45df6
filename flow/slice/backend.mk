# CLOCK TREE
# Liberty's fanout limit of 8 binds clock nets too, so a leaf cluster takes 8 sinks at most and
# the trunk gets a buffer every 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# Clock nets that reach across the track macro are split before the tree is built.
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/clock_bands.tcl

# Timing is repaired in the hook, once the SDC has been read again on the built tree. ORFS drops
# SDC_FILE after the floorplan, so the hook finds the constraints under a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/repair_clocked.tcl
export SLICE_SDC_FILE = $(SLICE_ROOT)/constraints/trk_slice.sdc

# TIMING REPAIR
# Both corners are repaired to these margins from the tree on. They replace the values in the
# placement settings, which no earlier stage reads: the place stage of ORFS drops them, and the
# floorplan repairs nothing once the ABC buffers are removed. Setup reads worse at global route
# than on the tree, so the tree is repaired with room to spare.
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.1

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/route_layers.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/antenna_margin.tcl

# DETAILED ROUTE
# Fillers follow routing, so that the antenna repair after it still finds room for diodes.
# Decap cells are left out, since they break M1.b.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# FINISHING
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM_NAME).gds

# VIEWS
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_VIEWS)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
