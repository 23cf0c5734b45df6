# SLICE ECO
# One round of edits on the routed slice, written as the routed database of a variant of its
# own, so that the base results stay as they are. The edits read the sign-off run's extracted
# parasitics when all three corners are there, and extract afresh otherwise.
SLICE_ECO_VARIANT = eco
SLICE_ECO_SOURCE = $(SLICE_WORK)/results/ihp-sg13g2/trk_slice/base/5_route.odb
SLICE_ECO_SPEF_DIR ?= $(SLICE_ROOT)/build/signoff/trk_slice/parasitics
SLICE_ECO_RESULTS = $(SLICE_WORK)/results/ihp-sg13g2/trk_slice/$(SLICE_ECO_VARIANT)
SLICE_ECO_STAMPS = $(SLICE_WORK)/stamps/$(SLICE_ECO_VARIANT)

# The floorplan's size file lies under the base variant, and the eco variant reads the same.
SLICE_ECO_ORFS = $(SLICE_ORFS) FLOW_VARIANT=$(SLICE_ECO_VARIANT) \
  SLICE_CORE_AREA_FILE=$(SLICE_WORK)/objects/ihp-sg13g2/trk_slice/base/core_area.mk

SLICE_ECO_INPUTS = $(SLICE_ECO_SOURCE) $(SLICE_BACKEND_SETTINGS) $(SLICE_FLOW_DIR)/eco.tcl \
  $(SLICE_FLOW_DIR)/eco.mk $(wildcard $(SLICE_ECO_SPEF_DIR)/*.spef)

.PHONY: slice-eco slice-eco-views

# EDITS AND ROUTE
$(SLICE_ECO_STAMPS)/eco.hash: $(SLICE_STAMPS)/route.done FORCE
	$(call slice_hash,$@,$(SLICE_ECO_INPUTS))

$(SLICE_ECO_STAMPS)/route.done: $(SLICE_ECO_STAMPS)/eco.hash
	$(SLICE_ECO_ORFS) run RUN_SCRIPT=$(SLICE_FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  SLICE_ECO_SOURCE=$(SLICE_ECO_SOURCE) SLICE_ECO_SPEF_DIR=$(SLICE_ECO_SPEF_DIR)
	touch $@

# FINISHING
$(SLICE_ECO_STAMPS)/final.done: $(SLICE_ECO_STAMPS)/route.done
	$(SLICE_ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(SLICE_ECO_ORFS) run RUN_SCRIPT=$(SLICE_FLOW_DIR)/report_backend.tcl \
	  RUN_LOG_NAME_STEM=6_2_report_final SLICE_REPORT_ODB=6_final.odb
	touch $@

slice-eco: $(SLICE_ECO_STAMPS)/final.done

# METAL FILL AND VIEWS
# The same fill and views as the base variant's, written over the base views, so that the chip
# takes the edited slice.
$(SLICE_ECO_STAMPS)/views.done: $(SLICE_ECO_STAMPS)/final.done $(SLICE_FILL_SCRIPT) $(SLICE_FLOW_DIR)/write_views.tcl
	klayout -b -r $(SLICE_FILL_SCRIPT) -rd input=$(SLICE_ECO_RESULTS)/6_final.gds \
	  -rd output=$(SLICE_ECO_RESULTS)/6_final_filled.part.gds -rd layers=$(SLICE_FILL_LAYERS) \
	  > $(SLICE_WORK)/logs/ihp-sg13g2/trk_slice/$(SLICE_ECO_VARIANT)/6_3_metal_fill.log 2>&1
	mv $(SLICE_ECO_RESULTS)/6_final_filled.part.gds $(SLICE_ECO_RESULTS)/6_final_filled.gds
	@mkdir -p $(SLICE_VIEW_DIR)
	$(foreach view,$(SLICE_VIEWS),$(SLICE_ECO_ORFS) run RUN_SCRIPT=$(SLICE_FLOW_DIR)/write_views.tcl \
	  RUN_LOG_NAME_STEM=7_view_$(view) SLICE_VIEW=$(view) SLICE_VIEW_DIR=$(SLICE_VIEW_DIR) &&) true
	cp $(SLICE_ECO_RESULTS)/6_final_filled.gds $(SLICE_VIEW_DIR)/trk_slice.gds
	touch $@

slice-eco-views: $(SLICE_ECO_STAMPS)/views.done
