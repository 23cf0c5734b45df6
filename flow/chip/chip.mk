CHIP_WORK = build/flow/trk_chip
CHIP_STAMPS = $(CHIP_WORK)/stamps
CHIP_RESULTS = $(CHIP_WORK)/results/ihp-sg13g2/trk_chip/base
CHIP_RTL_DIR ?= rtl/chip

# Slice views come from the latest placed or later slice database, or from the stand-in until one
# exists. A routed slice is the last ECO round's.
CHIP_SLICE_RESULTS = $(if $(wildcard $(SLICE_ECO_RESULTS)/6_final.odb),$(SLICE_ECO_RESULTS),build/flow/trk_slice/results/ihp-sg13g2/trk_slice/base)
CHIP_SLICE_FINAL = $(wildcard $(CHIP_SLICE_RESULTS)/6_final.odb)
CHIP_SLICE_DB = $(firstword $(wildcard $(addprefix $(CHIP_SLICE_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
CHIP_SLICE_VIEW_DIR = build/views/trk_slice
CHIP_SLICE_VIEWS = $(if $(CHIP_SLICE_DB),$(CHIP_SLICE_VIEW_DIR),$(CHIP_WORK)/slice_standin)

# Every database stage of the chip runs in an environment cleared to the machine's tool settings,
# with the process's address randomization off. The tree builder's result depends on where its
# objects lie in memory: from one placed database at one path it gave several trees, on six
# threads and on one, and with randomization off a tree that followed the environment's length.
# So cleared, a tree repeats (runs, Release 1.0.1, The tree stage and the process's addresses).
CHIP_FIXED_ENV = env -i $(foreach var,PATH HOME PDK_ROOT FLOW_HOME PYTHON_EXE,$(if $($(var)),$(var)="$($(var))"))
CHIP_FIXED_ADDRESSES = setarch $(shell uname -m) --addr-no-randomize

CHIP_ORFS = $(CHIP_FIXED_ENV) $(CHIP_FIXED_ADDRESSES) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/chip/config.mk) WORK_HOME=$(abspath $(CHIP_WORK)) \
  CHIP_ROOT=$(abspath .) CHIP_RTL_DIR=$(abspath $(CHIP_RTL_DIR)) SLICE_VIEWS=$(abspath $(CHIP_SLICE_VIEWS))

# Each stage hashes the files that it reads and the settings of its recipe below (CHIP_*_SETTINGS),
# and calls the flow's do- steps, which run without the flow's own date checks: the flow's synth,
# floorplan and place targets would redo an earlier step whose inputs carry a newer date.
# Synthesis reads the slice's typical Liberty for its black box, and its database takes the slice's
# master from the LEF, which the later stages keep: a stand-in LEF changed after synthesis left
# the old pins in the floorplan. The floorplan's timing repair
# reads the margins in backend.mk and the routing layers in route.mk, which config.mk includes,
# and the wire estimates in corner_rc.tcl.
CHIP_SETTINGS = flow/chip/config.mk flow/chip/backend.mk flow/chip/route.mk flow/chip/corner_rc.tcl
CHIP_SYNTH_INPUTS = $(wildcard $(CHIP_RTL_DIR)/*.sv) $(wildcard rtl/common/*.sv) constraints/trk_chip.sdc \
  flow/chip/config.mk $(CHIP_SRAM_LIBS) $(CHIP_SLICE_VIEWS)/trk_slice_typ.lib $(CHIP_SLICE_VIEWS)/trk_slice.lef
CHIP_SYNTH_SETTINGS = do-yosys-canonicalize do-yosys do-1_synth
CHIP_FLOORPLAN_SETTINGS = do-floorplan
CHIP_PLACE_SETTINGS = do-place
CHIP_FLOORPLAN_INPUTS = $(CHIP_STAMPS)/synth.sha256 $(CHIP_SETTINGS) $(CHIP_SLICE_VIEWS)/trk_slice.lef \
  $(wildcard $(CHIP_SLICE_VIEWS)/trk_slice_slow.lib $(CHIP_SLICE_VIEWS)/trk_slice_fast.lib) \
  flow/chip/pad.tcl flow/chip/scan_replace.tcl flow/chip/floorplan.tcl flow/chip/capture.tcl flow/chip/tapcell.tcl flow/chip/pdn.tcl
CHIP_PLACE_INPUTS = $(CHIP_STAMPS)/floorplan.sha256 flow/chip/place_setup.tcl flow/chip/corner_reserve.tcl flow/chip/forwarded_clock.tcl flow/chip/scan_stitch.tcl flow/chip/split_words.tcl \
  flow/chip/place_repair.tcl \
  flow/chip/place_report.tcl flow/chip/array_keepout.tcl flow/chip/ring_buffers.tcl flow/chip/strip_density.tcl \
  flow/chip/corner_rc.tcl

.PHONY: chip-synth chip-floorplan chip-place chip-clean FORCE
chip-synth: $(CHIP_STAMPS)/synth.done
chip-floorplan: $(CHIP_STAMPS)/floorplan.done
chip-place: $(CHIP_STAMPS)/place.done

# SLICE VIEWS
# One openroad session for each view, since several loaded corners give every view the slow
# corner's clock-to-output.
CHIP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CHIP_SLICE_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist
CHIP_SLICE_LIBS_slow = $(CHIP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(CHIP_SLICE_SRAM)_slow_1p08V_125C.lib
CHIP_SLICE_LIBS_typ = $(CHIP_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(CHIP_SLICE_SRAM)_typ_1p20V_25C.lib
CHIP_SLICE_LIBS_fast = $(CHIP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(CHIP_SLICE_SRAM)_fast_1p32V_m55C.lib
CHIP_SLICE_VIEW_RUN = SLICE_DB=$(abspath $(CHIP_SLICE_DB)) SLICE_VIEW_DIR=$(abspath $(CHIP_SLICE_VIEW_DIR)) \
  SLICE_SDC=$(abspath constraints/trk_slice.sdc) PLATFORM_DIR=$(CHIP_PLATFORM) \
  openroad -exit -no_init -no_splash -threads 2 flow/chip/slice_views.tcl

.PHONY: chip-slice-views
chip-slice-views: $(addprefix $(CHIP_SLICE_VIEW_DIR)/,trk_slice.lef trk_slice_slow.lib trk_slice_typ.lib trk_slice_fast.lib)

ifneq ($(CHIP_SLICE_FINAL),)
# The routed slice's views come from the slice flow's last ECO round, with its extracted
# parasitics. The base route's views would overwrite them.
$(addprefix $(CHIP_SLICE_VIEW_DIR)/,trk_slice.lef trk_slice_slow.lib trk_slice_typ.lib trk_slice_fast.lib): \
  $(SLICE_ECO_STAMPS)/views.done
	test -s $@
else
$(CHIP_SLICE_VIEW_DIR)/trk_slice.lef: $(CHIP_SLICE_DB) flow/chip/slice_views.tcl
	mkdir -p $(@D)
	SLICE_VIEW=lef $(CHIP_SLICE_VIEW_RUN) > $(@D)/trk_slice_lef.log

$(CHIP_SLICE_VIEW_DIR)/trk_slice_%.lib: $(CHIP_SLICE_DB) flow/chip/slice_views.tcl constraints/trk_slice.sdc
	mkdir -p $(@D)
	SLICE_VIEW=$* SLICE_VIEW_LIBS="$(CHIP_SLICE_LIBS_$*)" $(CHIP_SLICE_VIEW_RUN) > $(@D)/trk_slice_$*.log
endif

# Stand-in slice views until a slice database exists
$(CHIP_WORK)/slice_standin/trk_slice.lef $(CHIP_WORK)/slice_standin/trk_slice_typ.lib: flow/chip/slice_standin.py
	mkdir -p $(@D)
	python3 $< $(@D)

# Snapshot buffer Liberty with its output limit in pF
CHIP_SRAM = RM_IHPSG13_1P_256x48_c2_bm_bist
CHIP_SRAM_LIBS = $(foreach corner,typ_1p20V_25C slow_1p08V_125C fast_1p32V_m55C,$(CHIP_WORK)/sram_views/$(CHIP_SRAM)_$(corner).lib)
$(CHIP_WORK)/sram_views/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@

# A stamp holds the hash of a stage's inputs and settings and is rewritten only when the hash
# changes, so a stage reruns on a change of content and never on a touched file.
$(CHIP_STAMPS)/%.sha256: FORCE
	$(shell mkdir -p $(@D))$(file >$@.settings,$(CHIP_$(shell echo $* | tr a-z A-Z)_SETTINGS))
	@( sha256sum $(CHIP_$(shell echo $* | tr a-z A-Z)_INPUTS); cat $@.settings ) | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "chip: $* inputs changed"; fi

$(CHIP_STAMPS)/synth.sha256: $(CHIP_SLICE_VIEWS)/trk_slice_typ.lib $(CHIP_SRAM_LIBS)

# Each stage's hash holds the one before it, so the hashes are taken in stage order.
$(CHIP_STAMPS)/floorplan.sha256: $(CHIP_STAMPS)/synth.sha256
$(CHIP_STAMPS)/place.sha256: $(CHIP_STAMPS)/floorplan.sha256
$(CHIP_STAMPS)/cts.sha256: $(CHIP_STAMPS)/place.sha256
$(CHIP_STAMPS)/route.sha256: $(CHIP_STAMPS)/cts.sha256
ifneq ($(CHIP_SLICE_DB),)
$(CHIP_STAMPS)/floorplan.sha256: $(addprefix $(CHIP_SLICE_VIEW_DIR)/,trk_slice.lef trk_slice_slow.lib trk_slice_fast.lib)
endif

$(CHIP_STAMPS)/synth.done: $(CHIP_STAMPS)/synth.sha256
	$(CHIP_ORFS) clean_synth
	$(CHIP_ORFS) $(CHIP_SYNTH_SETTINGS)
	touch $@

$(CHIP_STAMPS)/floorplan.done: $(CHIP_STAMPS)/floorplan.sha256 $(CHIP_STAMPS)/synth.done
	$(CHIP_ORFS) clean_floorplan
	$(CHIP_ORFS) $(CHIP_FLOORPLAN_SETTINGS)
	touch $@

$(CHIP_STAMPS)/place.done: $(CHIP_STAMPS)/place.sha256 $(CHIP_STAMPS)/floorplan.done
	$(CHIP_ORFS) clean_place
	$(CHIP_ORFS) $(CHIP_PLACE_SETTINGS)
	touch $@

# CLOCK TREE AND ROUTING
# Each stage is judged in func mode at both corners, one corner a session, into reports/.
CHIP_CTS_INPUTS = $(CHIP_STAMPS)/place.sha256 flow/chip/backend.mk flow/chip/clock_tree.tcl \
  flow/chip/repair_clocked.tcl flow/chip/hold_fast.tcl flow/chip/setup_slow.tcl
CHIP_ROUTE_INPUTS = $(CHIP_STAMPS)/cts.sha256 flow/chip/route.mk flow/chip/route_layers.tcl flow/chip/route_resources.tcl \
  flow/chip/route_reports.tcl flow/chip/ring_sides.tcl flow/chip/buffer_detours.tcl flow/chip/reset_feed.tcl
CHIP_JUDGE = $(call CHIP_JUDGE_IN,$(CHIP_RESULTS),$(1),$(1))
# $(1) results folder, $(2) stage, $(3) report name
CHIP_JUDGE_IN = $(foreach corner,slow fast,SIGNOFF_MODE=func CHIP_CORNER=$(corner) CHIP_DB=$(1)/$(2).odb \
  CHIP_SDC=constraints/trk_chip.sdc PLATFORM_DIR=$(CHIP_PLATFORM) CHIP_LIBS="$(CHIP_JUDGE_LIBS_$(corner))" \
  openroad -exit -no_init -no_splash -threads 4 flow/chip/stage_judge.tcl > $(CHIP_WORK)/reports/$(3)_judge_$(corner).rpt &&) true

.PHONY: chip-cts chip-grt chip-route chip-final
chip-cts: $(CHIP_STAMPS)/cts.done
chip-grt: $(CHIP_STAMPS)/grt.done
chip-route: $(CHIP_STAMPS)/route.done
chip-final: $(CHIP_STAMPS)/final.done

# The tree's hold repair leaves paths from core_clk into tx_clk_div to a session with the fast
# corner alone (hold_fast.tcl), which writes the tree's database back in place.
# The tree's setup repair runs with the slow corner alone (setup_slow.tcl), before hold at fast.
CHIP_SETUP_SLOW = $(CHIP_FIXED_ENV) SIGNOFF_MODE=func CHIP_CORNER=slow CHIP_DB=$(CHIP_RESULTS)/4_cts.odb CHIP_SDC=constraints/trk_chip.sdc PLATFORM_DIR=$(CHIP_PLATFORM) \
  CHIP_LIBS="$(CHIP_JUDGE_LIBS_slow)" DONT_USE_CELLS="sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
  SETUP_SLACK_MARGIN=0.2 $(CHIP_FIXED_ADDRESSES) openroad -exit -no_init -no_splash -threads 6 flow/chip/setup_slow.tcl

CHIP_HOLD_FAST = $(CHIP_FIXED_ENV) SIGNOFF_MODE=func CHIP_CORNER=fast CHIP_DB=$(CHIP_RESULTS)/4_cts.odb CHIP_SDC=constraints/trk_chip.sdc PLATFORM_DIR=$(CHIP_PLATFORM) \
  CHIP_LIBS="$(CHIP_JUDGE_LIBS_fast)" DONT_USE_CELLS="sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
  HOLD_SLACK_MARGIN=0.08 $(CHIP_FIXED_ADDRESSES) openroad -exit -no_init -no_splash -threads 6 flow/chip/hold_fast.tcl

CHIP_CTS_SETTINGS = do-cts $(CHIP_SETUP_SLOW) $(CHIP_HOLD_FAST)

$(CHIP_STAMPS)/cts.done: $(CHIP_STAMPS)/cts.sha256 $(CHIP_STAMPS)/place.done
	$(CHIP_ORFS) do-cts
	$(CHIP_SETUP_SLOW) > $(CHIP_WORK)/logs/ihp-sg13g2/trk_chip/base/4_2_setup_slow.log
	$(CHIP_HOLD_FAST) > $(CHIP_WORK)/logs/ihp-sg13g2/trk_chip/base/4_2_hold_fast.log
	$(call CHIP_JUDGE,4_cts)
	touch $@

$(CHIP_STAMPS)/grt.done: $(CHIP_STAMPS)/route.sha256 $(CHIP_STAMPS)/cts.done
	$(CHIP_ORFS) do-5_1_grt
	$(call CHIP_JUDGE,5_1_grt)
	touch $@

# The detailed route runs on twelve threads, which the machine has free by then. Its result
# depends on the thread count, so the count is fixed here.
CHIP_ROUTE_THREADS = 12

# The detailed route's result is kept as 5_4_drt.odb, which the repair below reads. Its antenna
# repair is left out, since the repair takes every wire out and the route that follows repairs
# the antennas: on the signed-off slice's views the base route's antenna round took over an hour
# at the array's south-west corner, for wires that the repair then removed.
# The router writes its markers after every iteration (-drc_report_iter_step 1, with the flow's
# other arguments as they stand), so that a marker held over iterations can be traced
# (scripts/held_markers.py). The antenna rounds' routes write theirs under names of their own
# (route_reports.tcl).
CHIP_DRT_ARGS = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1
CHIP_DRT_STEPS = DETAILED_ROUTE_ARGS="$(CHIP_DRT_ARGS)" PRE_DETAIL_ROUTE_TCL=$(abspath flow/chip/route_reports.tcl) \
  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
CHIP_BASE_DRT = NUM_CORES=$(CHIP_ROUTE_THREADS) SKIP_ANTENNA_REPAIR_POST_DRT=1 $(CHIP_DRT_STEPS)
CHIP_ROUTE_SETTINGS = do-5_1_grt $(CHIP_BASE_DRT)

$(CHIP_STAMPS)/route.done: $(CHIP_STAMPS)/grt.done
	$(CHIP_ORFS) $(CHIP_BASE_DRT)
	cp $(CHIP_RESULTS)/5_route.odb $(CHIP_RESULTS)/5_4_drt.odb
	cp $(CHIP_RESULTS)/5_route.sdc $(CHIP_RESULTS)/5_4_drt.sdc
	touch $@

# ROUTED DATABASE REPAIR
# eco.tcl repairs the routed database on its extracted parasitics at three corners, and
# eco_place.tcl repairs the hold that is left at the fast corner alone and legalizes. The result
# is routed anew as the flow variant eco, from its global route on, and its route becomes the
# route that the finishing steps read. A route that needs no repair is routed anew too, since the
# route above left its antennas unrepaired.
CHIP_ECO_RESULTS = $(CHIP_WORK)/results/ihp-sg13g2/trk_chip/eco
CHIP_ECO_INPUTS = $(CHIP_STAMPS)/route.sha256 flow/chip/eco.tcl flow/chip/clock_balance.tcl flow/chip/eco_place.tcl \
  flow/chip/array_keepout.tcl flow/slice/corner_rc.tcl flow/chip/corner_rc.tcl
CHIP_ECO_SETTINGS = NUM_CORES=$(CHIP_ROUTE_THREADS) eco.tcl 5_4_drt.odb eco_place.tcl do-5_1_grt $(CHIP_DRT_STEPS)
$(CHIP_STAMPS)/eco.sha256: $(CHIP_STAMPS)/route.sha256

.PHONY: chip-eco
chip-eco: $(CHIP_STAMPS)/eco.done

$(CHIP_STAMPS)/eco.done: $(CHIP_STAMPS)/eco.sha256 $(CHIP_STAMPS)/route.done
	rm -rf $(CHIP_ECO_RESULTS) $(CHIP_RESULTS)/5_5_eco_edit.odb $(CHIP_RESULTS)/5_5_eco_state.tcl
	mkdir -p $(CHIP_ECO_RESULTS) $(subst results,objects,$(CHIP_ECO_RESULTS)) \
	  $(subst results,logs,$(CHIP_ECO_RESULTS)) $(subst results,reports,$(CHIP_ECO_RESULTS))
	$(CHIP_ORFS) NUM_CORES=$(CHIP_ROUTE_THREADS) run RUN_SCRIPT=$(abspath flow/chip/eco.tcl) \
	  RUN_LOG_NAME_STEM=5_5_eco_edit CHIP_ECO_SOURCE=5_4_drt.odb
	test -s $(CHIP_RESULTS)/5_5_eco_edit.odb -a -s $(CHIP_RESULTS)/5_5_eco_state.tcl
	$(CHIP_ORFS) NUM_CORES=$(CHIP_ROUTE_THREADS) run RUN_SCRIPT=$(abspath flow/chip/eco_place.tcl) \
	  RUN_LOG_NAME_STEM=5_5_eco_place CHIP_ECO_OUTPUT=$(abspath $(CHIP_ECO_RESULTS))/4_cts.odb
	test -s $(CHIP_ECO_RESULTS)/4_cts.odb
	cp $(CHIP_RESULTS)/4_cts.sdc $(CHIP_ECO_RESULTS)/4_cts.sdc
	$(CHIP_ORFS) FLOW_VARIANT=eco do-5_1_grt
	$(call CHIP_JUDGE_IN,$(CHIP_ECO_RESULTS),5_1_grt,eco_5_1_grt)
	$(CHIP_ORFS) FLOW_VARIANT=eco NUM_CORES=$(CHIP_ROUTE_THREADS) $(CHIP_DRT_STEPS)
	cp $(CHIP_ECO_RESULTS)/5_route.odb $(CHIP_RESULTS)/5_route.odb
	cp $(CHIP_ECO_RESULTS)/5_route.sdc $(CHIP_RESULTS)/5_route.sdc
	touch $@

# The GDS takes the cells', pads' and snapshot buffers' layouts from the kit and the slice's from
# its views, whose content the stage's hash holds.
CHIP_GDS_FILES = $(addprefix $(CHIP_PLATFORM)/gds/,sg13g2_stdcell.gds sg13g2_io.gds bondpad_70x70.gds \
  $(CHIP_SRAM).gds) $(abspath $(CHIP_SLICE_VIEW_DIR))/trk_slice.gds
# The final report's global_connect skips dont-touch cells, whose supply pins supply_pins.tcl ties
# before it.
CHIP_FINAL_INPUTS = $(CHIP_STAMPS)/eco.sha256 $(CHIP_GDS_FILES) flow/chip/supply_pins.tcl
CHIP_FINAL_SETTINGS = PRE_FINAL_REPORT_TCL=$(abspath flow/chip/supply_pins.tcl) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc \
  do-6_report do-gds
$(CHIP_STAMPS)/final.sha256: $(CHIP_STAMPS)/eco.sha256

$(CHIP_STAMPS)/final.done: $(CHIP_STAMPS)/final.sha256 $(CHIP_STAMPS)/eco.done
	$(CHIP_ORFS) GDS_FILES="$(CHIP_GDS_FILES)" $(CHIP_FINAL_SETTINGS)
	$(call CHIP_JUDGE,6_final)
	touch $@

chip-clean:
	rm -rf $(CHIP_WORK)

# PLACED TIMING AND PICTURE
# Placed timing in the func mode, one corner a session, and the layout picture for the documents.
CHIP_IO_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io
CHIP_JUDGE_LIBS_slow = $(CHIP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CHIP_WORK)/sram_views/$(CHIP_SRAM)_slow_1p08V_125C.lib $(CHIP_SLICE_VIEWS)/trk_slice_slow.lib $(CHIP_IO_LIB)_slow_1p08V_3p0V_125C.lib
CHIP_JUDGE_LIBS_fast = $(CHIP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(CHIP_WORK)/sram_views/$(CHIP_SRAM)_fast_1p32V_m55C.lib $(CHIP_SLICE_VIEWS)/trk_slice_fast.lib $(CHIP_IO_LIB)_fast_1p32V_3p6V_m40C.lib

.PHONY: chip-place-judge chip-place-image
chip-place-judge: $(CHIP_STAMPS)/place.done
	$(foreach corner,slow fast,SIGNOFF_MODE=func CHIP_CORNER=$(corner) CHIP_DB=$(CHIP_RESULTS)/3_place.odb \
	  CHIP_SDC=constraints/trk_chip.sdc PLATFORM_DIR=$(CHIP_PLATFORM) CHIP_LIBS="$(CHIP_JUDGE_LIBS_$(corner))" \
	  openroad -exit -no_init -no_splash -threads 2 flow/chip/place_judge.tcl > $(CHIP_WORK)/reports/3_judge_$(corner).rpt &&) true

# The global route's picture shows its overflowing gcells, from the newer of the routed database
# and the one that the flow leaves for inspection when the route stops on its overflow. A route
# without overflow leaves the last failed route's report in place, so the report is drawn only
# with the failed database.
CHIP_GRT_DB = $(firstword $(shell ls -t $(wildcard $(CHIP_RESULTS)/5_1_grt.odb $(CHIP_RESULTS)/5_1_grt-failed.odb) 2>/dev/null))
CHIP_GRT_CONGESTION = $(if $(findstring -failed,$(CHIP_GRT_DB)),$(CHIP_WORK)/reports/ihp-sg13g2/trk_chip/base/congestion.rpt)
.PHONY: chip-grt-image
chip-grt-image:
	test -n "$(CHIP_GRT_DB)"
	CHIP_DB=$(CHIP_GRT_DB) OUT=$(CHIP_WORK)/reports/5_1_grt_instances.txt \
	  openroad -exit -no_init -no_splash flow/chip/place_image.tcl > /dev/null
	python3 flow/chip/place_image.py $(CHIP_WORK)/reports/5_1_grt_instances.txt doc/images/trk_chip_grt.png \
	  $(CHIP_GRT_CONGESTION)

chip-place-image: $(CHIP_STAMPS)/place.done
	CHIP_DB=$(CHIP_RESULTS)/3_place.odb OUT=$(CHIP_WORK)/reports/3_place_instances.txt \
	  openroad -exit -no_init -no_splash flow/chip/place_image.tcl > /dev/null
	python3 flow/chip/place_image.py $(CHIP_WORK)/reports/3_place_instances.txt doc/images/trk_chip_place.png

# WINDOW DENSITY AND CORNER CONGESTION
# The placed top's densest 100 um windows, held to the bound derived in doc/plan.rst (Corners of the
# array), and the global route's use of each corner's gcells, drawn for the documents.
CHIP_WINDOW_LIMIT = 0.70
CHIP_CORNER_DIR = $(CHIP_WORK)/reports/corner_congestion

.PHONY: chip-window-density chip-corner-congestion
chip-window-density: $(CHIP_STAMPS)/place.done
	python3 scripts/window_density.py $(CHIP_RESULTS)/3_place.odb --limit $(CHIP_WINDOW_LIMIT) \
	  --image $(CHIP_WORK)/reports/3_window_density.png

chip-corner-congestion: $(CHIP_STAMPS)/grt.done
	CHIP_DB=$(CHIP_RESULTS)/5_1_grt.odb OUT_DIR=$(CHIP_CORNER_DIR) \
	  openroad -exit -no_init -no_splash -threads 4 flow/chip/corner_congestion.tcl > $(CHIP_WORK)/reports/corner_congestion.log
	python3 flow/chip/corner_congestion.py $(CHIP_CORNER_DIR)/gcells.csv $(CHIP_CORNER_DIR)/instances.txt \
	  doc/images/trk_chip_corner
