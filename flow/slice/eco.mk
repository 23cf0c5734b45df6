# SLICE ECO
# Edits on the routed slice run in rounds. Each round writes the routed database of a variant of
# its own, so that the layout it starts from stays as it is. A round extracts its starting layout
# itself. SLICE_ECO_SPEF_DIR_<round>=FOLDER on make's command line makes it read a sign-off run's
# parasitics instead, for a probe: the round's hash then holds those files, but the result depends
# on a run outside the flow, so a build that make gives never reads them.

# The first round starts from the base route. When the router stops on its own saved wires
# (DRT-1010), a round routes the whole slice again, which moves every load after the repair judged
# it. Each round therefore buffers drivers within 10% of their capacitance limit and repairs setup
# to 0.5 ns, the most that a new route cost one path.
SLICE_ECO_SOURCE_eco = $(SLICE_WORK)/results/ihp-sg13g2/trk_slice/base/5_route.odb
SLICE_ECO_AFTER_eco = $(SLICE_STAMPS)/route.done
SLICE_ECO_SPEF_DIR_eco ?=
SLICE_ECO_MARGIN_eco = 0.1
SLICE_ECO_SETUP_MARGIN_eco = 0.5

# The second round starts from the first one's route, which it reads as a file.
SLICE_ECO_SOURCE_patch = $(SLICE_WORK)/results/ihp-sg13g2/trk_slice/eco/5_route.odb
SLICE_ECO_AFTER_patch = $(SLICE_WORK)/stamps/eco/route.done
SLICE_ECO_SPEF_DIR_patch ?=
SLICE_ECO_MARGIN_patch = 0.1
SLICE_ECO_SETUP_MARGIN_patch = 0.5

# The last round gives the slice's results and views.
SLICE_ECO_VARIANT = patch
SLICE_ECO_RESULTS = $(SLICE_WORK)/results/ihp-sg13g2/trk_slice/$(SLICE_ECO_VARIANT)
SLICE_ECO_STAMPS = $(SLICE_WORK)/stamps/$(SLICE_ECO_VARIANT)

# The floorplan's size file lies under the base variant, and every round reads the same.
SLICE_ECO_ORFS = $(SLICE_ORFS) SLICE_CORE_AREA_FILE=$(SLICE_WORK)/objects/ihp-sg13g2/trk_slice/base/core_area.mk

.PHONY: slice-eco slice-eco-first slice-eco-views

# EDITS, ROUTE AND FINISHING
# $(1) round
define slice_eco_round
SLICE_ECO_INPUTS_$(1) = $(SLICE_ECO_SOURCE_$(1)) $(SLICE_BACKEND_SETTINGS) $(SLICE_FLOW_DIR)/eco.tcl \
  $(SLICE_FLOW_DIR)/eco.mk $(if $(SLICE_ECO_SPEF_DIR_$(1)),$(wildcard $(SLICE_ECO_SPEF_DIR_$(1))/*.spef))

$(SLICE_WORK)/stamps/$(1)/eco.hash: $(SLICE_ECO_AFTER_$(1)) FORCE
	$$(call slice_hash,$$@,$$(SLICE_ECO_INPUTS_$(1)))

$(SLICE_WORK)/stamps/$(1)/route.done: $(SLICE_WORK)/stamps/$(1)/eco.hash
	$(SLICE_ECO_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(SLICE_FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  SLICE_ECO_SOURCE=$(SLICE_ECO_SOURCE_$(1)) SLICE_ECO_SPEF_DIR=$(SLICE_ECO_SPEF_DIR_$(1)) \
	  SLICE_ECO_LOAD_MARGIN=$(SLICE_ECO_MARGIN_$(1)) SLICE_ECO_SETUP_MARGIN=$(SLICE_ECO_SETUP_MARGIN_$(1))
	touch $$@

$(SLICE_WORK)/stamps/$(1)/final.done: $(SLICE_WORK)/stamps/$(1)/route.done
	$(SLICE_ECO_ORFS) FLOW_VARIANT=$(1) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(SLICE_ECO_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(SLICE_FLOW_DIR)/report_backend.tcl \
	  RUN_LOG_NAME_STEM=6_2_report_final SLICE_REPORT_ODB=6_final.odb CORNERS="slow typ fast"
	touch $$@
endef
$(foreach round,eco patch,$(eval $(call slice_eco_round,$(round))))

slice-eco-first: $(SLICE_WORK)/stamps/eco/final.done

slice-eco: $(SLICE_ECO_STAMPS)/final.done

# METAL FILL AND VIEWS
# The same fill and views as the base variant's, written over the base views, so that the chip
# takes the last round's slice.
# The views' hash holds the round's, which holds its source route and settings, and the scripts.
SLICE_ECO_VIEWS_INPUTS = $(SLICE_ECO_STAMPS)/eco.hash $(SLICE_FILL_SCRIPT) $(SLICE_FLOW_DIR)/write_views.tcl \
  $(SLICE_FLOW_DIR)/slice.mk $(SLICE_FLOW_DIR)/eco.mk

$(SLICE_ECO_STAMPS)/views.hash: $(SLICE_ECO_STAMPS)/final.done FORCE
	$(call slice_hash,$@,$(SLICE_ECO_VIEWS_INPUTS))

$(SLICE_ECO_STAMPS)/views.done: $(SLICE_ECO_STAMPS)/views.hash
	klayout -b -r $(SLICE_FILL_SCRIPT) -rd input=$(SLICE_ECO_RESULTS)/6_final.gds \
	  -rd output=$(SLICE_ECO_RESULTS)/6_final_filled.part.gds $(SLICE_FILL_ARGS) \
	  > $(SLICE_WORK)/logs/ihp-sg13g2/trk_slice/$(SLICE_ECO_VARIANT)/6_3_metal_fill.log 2>&1
	mv $(SLICE_ECO_RESULTS)/6_final_filled.part.gds $(SLICE_ECO_RESULTS)/6_final_filled.gds
	@mkdir -p $(SLICE_VIEW_DIR)
	$(foreach view,$(SLICE_VIEWS),$(SLICE_ECO_ORFS) FLOW_VARIANT=$(SLICE_ECO_VARIANT) run RUN_SCRIPT=$(SLICE_FLOW_DIR)/write_views.tcl \
	  RUN_LOG_NAME_STEM=7_view_$(view) SLICE_VIEW=$(view) SLICE_VIEW_DIR=$(SLICE_VIEW_DIR) &&) true
	cp $(SLICE_ECO_RESULTS)/6_final_filled.gds $(SLICE_VIEW_DIR)/trk_slice.gds
	touch $@

slice-eco-views: $(SLICE_ECO_STAMPS)/views.done
