CHIP_WORK = build/flow/trk_chip
CHIP_STAMPS = $(CHIP_WORK)/stamps
CHIP_RESULTS = $(CHIP_WORK)/results/ihp-sg13g2/trk_chip/base
CHIP_RTL_DIR ?= rtl/chip
SLICE_ABSTRACT = build/flow/trk_slice/results/ihp-sg13g2/trk_slice/base
SLICE_VIEWS ?= $(if $(wildcard $(SLICE_ABSTRACT)/trk_slice.lef),$(SLICE_ABSTRACT),$(CHIP_WORK)/slice_standin)

CHIP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/chip/config.mk) WORK_HOME=$(abspath $(CHIP_WORK)) \
  CHIP_ROOT=$(abspath .) CHIP_RTL_DIR=$(abspath $(CHIP_RTL_DIR)) SLICE_VIEWS=$(abspath $(SLICE_VIEWS))

CHIP_SYNTH_INPUTS = $(wildcard $(CHIP_RTL_DIR)/*.sv) $(wildcard rtl/common/*.sv) constraints/trk_chip.sdc \
  flow/chip/config.mk $(SLICE_VIEWS)/trk_slice_typ.lib $(CHIP_SRAM_LIBS)
CHIP_FLOORPLAN_INPUTS = $(CHIP_STAMPS)/synth.sha256 $(SLICE_VIEWS)/trk_slice.lef \
  $(wildcard $(SLICE_VIEWS)/trk_slice_slow.lib $(SLICE_VIEWS)/trk_slice_fast.lib) \
  flow/chip/pad.tcl flow/chip/scan_replace.tcl flow/chip/floorplan.tcl flow/chip/capture.tcl flow/chip/tapcell.tcl flow/chip/pdn.tcl
CHIP_PLACE_INPUTS = $(CHIP_STAMPS)/floorplan.sha256 flow/chip/place_repair.tcl flow/chip/place_report.tcl

.PHONY: chip-synth chip-floorplan chip-place chip-clean FORCE
chip-synth: $(CHIP_STAMPS)/synth.done
chip-floorplan: $(CHIP_STAMPS)/floorplan.done
chip-place: $(CHIP_STAMPS)/place.done

# Stand-in slice views until the slice abstract exists
$(CHIP_WORK)/slice_standin/trk_slice.lef $(CHIP_WORK)/slice_standin/trk_slice_typ.lib: flow/chip/slice_standin.py
	mkdir -p $(@D)
	python3 $< $(@D)

# Snapshot buffer Liberty with its output limit in pF
CHIP_SRAM = RM_IHPSG13_1P_256x48_c2_bm_bist
CHIP_SRAM_LIBS = $(foreach corner,typ_1p20V_25C slow_1p08V_125C fast_1p32V_m55C,$(CHIP_WORK)/sram_views/$(CHIP_SRAM)_$(corner).lib)
$(CHIP_WORK)/sram_views/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@

# A stamp holds the hash of a stage's inputs and is rewritten only when the hash changes,
# so a stage reruns on a change of content and never on a touched file.
$(CHIP_STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(CHIP_$(shell echo $* | tr a-z A-Z)_INPUTS) | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "chip: $* inputs changed"; fi

$(CHIP_STAMPS)/synth.sha256: $(SLICE_VIEWS)/trk_slice_typ.lib $(CHIP_SRAM_LIBS)

$(CHIP_STAMPS)/synth.done: $(CHIP_STAMPS)/synth.sha256
	$(CHIP_ORFS) clean_synth
	$(CHIP_ORFS) synth
	touch $@

$(CHIP_STAMPS)/floorplan.done: $(CHIP_STAMPS)/floorplan.sha256 $(CHIP_STAMPS)/synth.done
	$(CHIP_ORFS) clean_floorplan
	$(CHIP_ORFS) floorplan
	touch $@

$(CHIP_STAMPS)/place.done: $(CHIP_STAMPS)/place.sha256 $(CHIP_STAMPS)/floorplan.done
	$(CHIP_ORFS) clean_place
	$(CHIP_ORFS) place
	touch $@

chip-clean:
	rm -rf $(CHIP_WORK)
