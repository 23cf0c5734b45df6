# SLICE FLOW
# Each stage reruns when the hash of its inputs changes. A .hash file is rewritten only when its
# content differs, so make's date check on it follows content, never a touched source.
include $(dir $(lastword $(MAKEFILE_LIST)))sources.mk

SLICE_FLOW_DIR := $(SLICE_ROOT)/flow/slice
SLICE_WORK := $(SLICE_ROOT)/build/flow/trk_slice
SLICE_RESULTS = $(SLICE_WORK)/results/ihp-sg13g2/trk_slice/$(SLICE_VARIANT)
SLICE_LOGS = $(SLICE_WORK)/logs/ihp-sg13g2/trk_slice/$(SLICE_VARIANT)
SLICE_STAMPS = $(SLICE_WORK)/stamps/$(SLICE_VARIANT)
SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_FLOW_DIR)/config.mk \
             WORK_HOME=$(SLICE_WORK) FLOW_VARIANT=$(SLICE_VARIANT)

# Every stage hashes the flow's settings: config.mk with the files that it includes (the floorplan's
# repair reads backend.mk's setup margin), and this file, whose recipes name each stage's steps.
SLICE_SETTINGS = $(SLICE_FLOW_DIR)/config.mk $(SLICE_FLOW_DIR)/sources.mk $(SLICE_FLOW_DIR)/backend.mk \
  $(SLICE_FLOW_DIR)/corner_rc.tcl $(SLICE_FLOW_DIR)/slice.mk $(SLICE_ROOT)/constraints/trk_slice.sdc
SLICE_SYNTH_INPUTS = $(SLICE_RTL_FILES) $(SLICE_SETTINGS)
SLICE_FLOORPLAN_INPUTS = $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_SETTINGS) \
  $(addprefix $(SLICE_FLOW_DIR)/,size_core.tcl tracks.tcl scan_replace.tcl macros.tcl rows.tcl pdn.tcl)
SLICE_PLACE_INPUTS = $(SLICE_STAMPS)/floorplan.hash $(SLICE_SETTINGS) \
  $(addprefix $(SLICE_FLOW_DIR)/,read_registers.tcl scan_stitch.tcl pins.tcl connect_supplies.tcl repair_placed.tcl)

# $(1) stamp, $(2) inputs: the names and contents of the inputs, hashed together
define slice_hash
	@mkdir -p $(dir $(1))
	@( echo $(2) ; cat $(2) ) | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-fill slice-views \
  slice-gpl-check slice-check-floorplan FORCE

# SYNTHESIS
$(SLICE_STAMPS)/synth.hash: FORCE
	$(call slice_hash,$@,$(SLICE_SYNTH_INPUTS))

$(SLICE_STAMPS)/synth.done: $(SLICE_STAMPS)/synth.hash
	$(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_FLOW_DIR)/size_core.tcl RUN_LOG_NAME_STEM=1_4_size_core
	touch $@

slice-synth: $(SLICE_STAMPS)/synth.done

# FLOORPLAN
$(SLICE_STAMPS)/floorplan.hash: $(SLICE_STAMPS)/synth.done FORCE
	$(call slice_hash,$@,$(SLICE_FLOORPLAN_INPUTS))

$(SLICE_STAMPS)/floorplan.done: $(SLICE_STAMPS)/floorplan.hash
	$(SLICE_ORFS) do-floorplan
	touch $@

slice-floorplan: $(SLICE_STAMPS)/floorplan.done

# PLACEMENT
$(SLICE_STAMPS)/place.hash: $(SLICE_STAMPS)/floorplan.done FORCE
	$(call slice_hash,$@,$(SLICE_PLACE_INPUTS))

$(SLICE_STAMPS)/gpl.done: $(SLICE_STAMPS)/place.hash
	$(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(SLICE_STAMPS)/place.done: $(SLICE_STAMPS)/gpl.done
	$(SLICE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_FLOW_DIR)/report_place.tcl RUN_LOG_NAME_STEM=3_7_report_place \
	  SLICE_REPORT_ODB=3_5_place_dp.odb
	touch $@

slice-place: $(SLICE_STAMPS)/place.done

# CLOCK TREE
SLICE_BACKEND_SETTINGS = $(SLICE_SETTINGS)
# The report loads the typical corner as well, where sign-off judges the clock pins' slew.
SLICE_REPORT = $(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_FLOW_DIR)/report_backend.tcl CORNERS="slow typ fast"
SLICE_CTS_INPUTS = $(SLICE_STAMPS)/place.hash $(SLICE_BACKEND_SETTINGS) \
  $(addprefix $(SLICE_FLOW_DIR)/,clock_bands.tcl repair_clocked.tcl)

$(SLICE_STAMPS)/cts.hash: $(SLICE_STAMPS)/place.done FORCE
	$(call slice_hash,$@,$(SLICE_CTS_INPUTS))

$(SLICE_STAMPS)/cts.done: $(SLICE_STAMPS)/cts.hash
	$(SLICE_ORFS) do-cts
	$(SLICE_REPORT) RUN_LOG_NAME_STEM=4_2_report_cts SLICE_REPORT_ODB=4_cts.odb
	touch $@

slice-cts: $(SLICE_STAMPS)/cts.done

# ROUTING
# Detailed routing starts only from a global route without overflow (GRT stops on it) and
# with setup nearly met.
SLICE_GRT_MIN_SETUP_SLACK ?= -0.1
SLICE_ROUTE_INPUTS = $(SLICE_STAMPS)/cts.hash $(SLICE_BACKEND_SETTINGS) \
  $(SLICE_FLOW_DIR)/route_layers.tcl $(SLICE_FLOW_DIR)/antenna_margin.tcl

$(SLICE_STAMPS)/route.hash: $(SLICE_STAMPS)/cts.done FORCE
	$(call slice_hash,$@,$(SLICE_ROUTE_INPUTS))

$(SLICE_STAMPS)/grt.done: $(SLICE_STAMPS)/route.hash
	$(SLICE_ORFS) do-5_1_grt
	$(SLICE_REPORT) RUN_LOG_NAME_STEM=5_1_report_grt SLICE_REPORT_ODB=5_1_grt.odb \
	  SLICE_MIN_SETUP_SLACK=$(SLICE_GRT_MIN_SETUP_SLACK)
	touch $@

$(SLICE_STAMPS)/route.done: $(SLICE_STAMPS)/grt.done
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

slice-route: $(SLICE_STAMPS)/route.done

# FINISHING
$(SLICE_STAMPS)/final.done: $(SLICE_STAMPS)/route.done
	$(SLICE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(SLICE_REPORT) RUN_LOG_NAME_STEM=6_2_report_final SLICE_REPORT_ODB=6_final.odb
	touch $@

slice-final: $(SLICE_STAMPS)/final.done

# METAL FILL
# The chip fills around the slices but never inside them, so the slice's GDS carries its own fill
# on Metal1 to Metal5, from the chip's script. TopMetal1 stays as the grid draws it.
SLICE_FILL_SCRIPT = $(SLICE_ROOT)/flow/chip/fill.py
SLICE_FILL_LAYERS = Metal1,Metal2,Metal3,Metal4,Metal5
# Fill keeps MFil.c's 0.42 um from the routing layers. At the script's default of 0.6 um, Metal2
# missed 25% in three of the chip's 800 um windows over the slices. It also reaches to 1 um from
# the slice's edge, in place of the 10 um kept from a die's edge, because the chip's own fill stays
# 1 um outside the slice.
SLICE_FILL_ARGS = -rd layers=$(SLICE_FILL_LAYERS) -rd routing_space=0.42 -rd edge=1.0
SLICE_FILLED_GDS = $(SLICE_RESULTS)/6_final_filled.gds
SLICE_FILL_INPUTS = $(SLICE_RESULTS)/6_final.gds $(SLICE_FILL_SCRIPT) $(SLICE_FLOW_DIR)/slice.mk

$(SLICE_STAMPS)/fill.hash: $(SLICE_STAMPS)/final.done FORCE
	$(call slice_hash,$@,$(SLICE_FILL_INPUTS))

$(SLICE_STAMPS)/fill.done: $(SLICE_STAMPS)/fill.hash
	klayout -b -r $(SLICE_FILL_SCRIPT) -rd input=$(SLICE_RESULTS)/6_final.gds \
	  -rd output=$(SLICE_RESULTS)/6_final_filled.part.gds $(SLICE_FILL_ARGS) \
	  > $(SLICE_LOGS)/6_3_metal_fill.log 2>&1
	mv $(SLICE_RESULTS)/6_final_filled.part.gds $(SLICE_FILLED_GDS)
	touch $@

slice-fill: $(SLICE_STAMPS)/fill.done

# VIEWS
# Each view is written in a session of its own, so that every Liberty file has only its own
# corner loaded.
SLICE_VIEW_DIR = $(SLICE_ROOT)/build/views/trk_slice
SLICE_VIEWS = lef slow typ fast

SLICE_VIEWS_INPUTS = $(SLICE_STAMPS)/fill.hash $(SLICE_FLOW_DIR)/write_views.tcl

$(SLICE_STAMPS)/views.hash: $(SLICE_STAMPS)/fill.done FORCE
	$(call slice_hash,$@,$(SLICE_VIEWS_INPUTS))

$(SLICE_STAMPS)/views.done: $(SLICE_STAMPS)/views.hash
	@mkdir -p $(SLICE_VIEW_DIR)
	$(foreach view,$(SLICE_VIEWS),$(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_FLOW_DIR)/write_views.tcl \
	  RUN_LOG_NAME_STEM=7_view_$(view) SLICE_VIEW=$(view) SLICE_VIEW_DIR=$(SLICE_VIEW_DIR) &&) true
	cp $(SLICE_FILLED_GDS) $(SLICE_VIEW_DIR)/trk_slice.gds
	touch $@

slice-views: $(SLICE_STAMPS)/views.done

# CHECKS
# Through global placement: constraints, unconstrained endpoints, macros and supplies. The SDC
# is read in the floorplan stage and again, from the source tree, by the check itself.
slice-gpl-check: $(SLICE_STAMPS)/gpl.done
	$(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_FLOW_DIR)/report_place.tcl RUN_LOG_NAME_STEM=3_7_gpl_check \
	  SLICE_REPORT_ODB=3_3_place_gp.odb SLICE_STRICT=1
	@! grep -HE "STA-[0-9]+.*(not found|no matches|matched nothing)" \
	  $(SLICE_LOGS)/2_1_floorplan.log $(SLICE_LOGS)/3_7_gpl_check.log \
	  || { echo "slice-gpl-check: a constraint matches nothing"; exit 1; }
	python3 $(SLICE_ROOT)/scripts/check_floorplan.py --global $(SLICE_RESULTS)/3_3_place_gp.odb

slice-check-floorplan: $(SLICE_STAMPS)/place.done
	python3 $(SLICE_ROOT)/scripts/check_floorplan.py $(SLICE_RESULTS)/3_place.odb
