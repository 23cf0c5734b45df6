# HAND-OFF VIEWS
# The slice flow writes the slice's filled GDS, LEF and Liberty itself (make slice-eco-views),
# and the views below are added beside them.
VIEWS_DIR = build/views
VIEWS_WORK = build/views_work
VIEWS_STAMPS = $(VIEWS_WORK)/stamps
VIEWS_LOGS = $(VIEWS_WORK)/logs
VIEWS_SCRIPT = flow/write_handoff.tcl
VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func shift

# INPUT DATABASES
# VIEWS_CHIP_RESULTS can name a copy of the chip's results while the chip flow reruns.
VIEWS_SLICE_RESULTS ?= $(SLICE_ECO_RESULTS)
VIEWS_CHIP_RESULTS ?= $(CHIP_RESULTS)
VIEWS_DB_trk_slice = $(VIEWS_SLICE_RESULTS)/6_final.odb
VIEWS_DB_trk_chip = $(VIEWS_CHIP_RESULTS)/6_final.odb
VIEWS_CHIP_GDS = $(VIEWS_CHIP_RESULTS)/6_final_filled.gds

# KIT
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEWS_RULES = $(VIEWS_PLATFORM)/rcx_patterns.rules
VIEWS_CORNER_RC = flow/slice/corner_rc.tcl
VIEWS_SDC_HELPER = /opt/signoff/sdc.tcl
VIEWS_CDL = $(VIEWS_KIT)/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl $(VIEWS_KIT)/sg13g2_io/cdl/sg13g2_io.cdl

VIEWS_CELLS_slow = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
VIEWS_CELLS_typ = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
VIEWS_CELLS_fast = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
VIEWS_PADS_slow = $(VIEWS_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
VIEWS_PADS_typ = $(VIEWS_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
VIEWS_PADS_fast = $(VIEWS_KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
VIEWS_SRAM_slow = slow_1p08V_125C
VIEWS_SRAM_typ = typ_1p20V_25C
VIEWS_SRAM_fast = fast_1p32V_m55C

# LIBRARIES OF EACH LEVEL
$(foreach corner,$(VIEWS_CORNERS),$(eval VIEWS_LIBS_trk_slice_$(corner) = $(VIEWS_CELLS_$(corner)) \
  $(VIEWS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$(VIEWS_SRAM_$(corner)).lib))
$(foreach corner,$(VIEWS_CORNERS),$(eval VIEWS_LIBS_trk_chip_$(corner) = $(VIEWS_CELLS_$(corner)) \
  $(VIEWS_PADS_$(corner)) $(VIEWS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_$(VIEWS_SRAM_$(corner)).lib \
  $(VIEWS_DIR)/trk_slice/trk_slice_$(corner).lib))

# The chip's Liberty view is written in the functional mode. The slice's carries shift arcs as
# well, because the chip times its chains through it, but no level above the chip runs shift.
VIEWS_LIB_MODE = func

# SESSIONS
# One openroad session at a time, on two threads, whatever make's -j.
VIEWS_OPENROAD = flock $(VIEWS_WORK)/openroad.lock openroad -exit -no_init -no_splash -threads 2 $(VIEWS_SCRIPT)

# $(1) level, $(2) view, $(3) log name, $(4) outputs, $(5) further settings
define views_session
@mkdir -p $(VIEWS_DIR)/$(1) $(VIEWS_LOGS)
HANDOFF_TOP=$(1) HANDOFF_VIEW=$(2) HANDOFF_DIR=$(VIEWS_DIR)/$(1) HANDOFF_DB=$(VIEWS_DB_$(1)) \
  HANDOFF_SDC=constraints/$(1).sdc HANDOFF_RULES=$(VIEWS_RULES) HANDOFF_CORNER_RC=$(VIEWS_CORNER_RC) \
  HANDOFF_CDL="$(VIEWS_CDL)" $(foreach corner,$(VIEWS_CORNERS),HANDOFF_LIBS_$(corner)="$(VIEWS_LIBS_$(1)_$(corner))") \
  $(5) $(VIEWS_OPENROAD) > $(VIEWS_LOGS)/$(3).log 2>&1 \
  || { rm -f $(4); echo "views: $(3) failed, see $(VIEWS_LOGS)/$(3).log"; exit 1; }
endef

# STAMPS
# A stamp holds the hash of its inputs' names and contents and is rewritten only when that
# changes, so a view is remade on a change of content. A missing or empty input stops here,
# before any view is written.
.PHONY: FORCE
$(VIEWS_STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@for input in $(VIEWS_INPUTS_$*); do \
	  test -s $$input || { echo "views: $* needs $$input, which is missing or empty"; exit 1; }; \
	done
	@sha256sum $(VIEWS_INPUTS_$*) | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: $* inputs changed"; fi

# NETLISTS, PARASITICS AND MODE CONSTRAINTS OF EACH LEVEL
# The mode constraints read the parasitics, since a port budget follows the clock's arrival.
# $(1) level
define views_level
VIEWS_NETLISTS_$(1) = $(addprefix $(VIEWS_DIR)/$(1)/$(1),.v .pg.v)
VIEWS_SPEFS_$(1) = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).spef)
VIEWS_SDCS_$(1) = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(1)/$(1)_$(mode).sdc)

VIEWS_INPUTS_$(1).netlist = $$(VIEWS_DB_$(1)) $(VIEWS_SCRIPT) $(VIEWS_CDL)
VIEWS_INPUTS_$(1).spef = $$(VIEWS_DB_$(1)) $(VIEWS_SCRIPT) $(VIEWS_RULES) $(VIEWS_CORNER_RC)
VIEWS_INPUTS_$(1).sdc = $$(VIEWS_DB_$(1)) $(VIEWS_SCRIPT) constraints/$(1).sdc $(VIEWS_SDC_HELPER) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LIBS_$(1)_$(corner))) $(VIEWS_STAMPS)/$(1).spef.sha256

$$(VIEWS_NETLISTS_$(1)) &: $(VIEWS_STAMPS)/$(1).netlist.sha256
	$$(call views_session,$(1),netlist,$(1)_netlist,$$(VIEWS_NETLISTS_$(1)))

$$(VIEWS_SPEFS_$(1)) &: $(VIEWS_STAMPS)/$(1).spef.sha256
	$$(call views_session,$(1),spef,$(1)_spef,$$(VIEWS_SPEFS_$(1)))

$(VIEWS_STAMPS)/$(1).sdc.sha256: $$(VIEWS_SPEFS_$(1))

$(VIEWS_DIR)/$(1)/$(1)_%.sdc: $(VIEWS_STAMPS)/$(1).sdc.sha256
	$$(call views_session,$(1),sdc,$(1)_$$*_sdc,$$@,SIGNOFF_MODE=$$*)
endef

$(eval $(call views_level,trk_slice))
$(eval $(call views_level,trk_chip))

# CHIP ABSTRACT, LIBERTY AND GDS
# Each Liberty view is written in a session with its own corner alone, from that corner's
# parasitics.
VIEWS_CHIP = $(VIEWS_DIR)/trk_chip
VIEWS_INPUTS_trk_chip.lef = $(VIEWS_DB_trk_chip) $(VIEWS_SCRIPT)
VIEWS_INPUTS_trk_chip.gds = $(VIEWS_CHIP_GDS)
$(foreach corner,$(VIEWS_CORNERS),$(eval VIEWS_INPUTS_trk_chip.lib_$(corner) = $$(VIEWS_DB_trk_chip) $(VIEWS_SCRIPT) \
  constraints/trk_chip.sdc $(VIEWS_SDC_HELPER) $(VIEWS_LIBS_trk_chip_$(corner)) $(VIEWS_STAMPS)/trk_chip.spef.sha256))

$(VIEWS_CHIP)/trk_chip.lef: $(VIEWS_STAMPS)/trk_chip.lef.sha256
	$(call views_session,trk_chip,lef,trk_chip_lef,$@)

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STAMPS)/trk_chip.lib_$(corner).sha256): $(VIEWS_SPEFS_trk_chip)

$(VIEWS_CHIP)/trk_chip_%.lib: $(VIEWS_STAMPS)/trk_chip.lib_%.sha256
	$(call views_session,trk_chip,lib,trk_chip_$*_lib,$@,HANDOFF_CORNER=$* SIGNOFF_MODE=$(VIEWS_LIB_MODE))

# The chip's fill stage (make chip-fill) writes the filled GDS.
$(VIEWS_CHIP)/trk_chip.gds: $(VIEWS_STAMPS)/trk_chip.gds.sha256
	@mkdir -p $(@D)
	cp $(VIEWS_CHIP_GDS) $@.part
	mv $@.part $@

# TARGETS
# The slice's GDS, LEF and Liberty must already stand in its folder, written by the slice flow.
VIEWS_SLICE_FLOW_VIEWS = $(addprefix $(VIEWS_DIR)/trk_slice/trk_slice,.gds .lef $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib))

.PHONY: views views-slice views-chip
views: views-slice views-chip

views-slice: $(VIEWS_NETLISTS_trk_slice) $(VIEWS_SPEFS_trk_slice) $(VIEWS_SDCS_trk_slice)
	@for view in $(VIEWS_SLICE_FLOW_VIEWS); do \
	  test -s $$view || { echo "views: $$view is missing, which make slice-eco-views writes"; exit 1; }; \
	done

views-chip: $(VIEWS_NETLISTS_trk_chip) $(VIEWS_SPEFS_trk_chip) $(VIEWS_SDCS_trk_chip) $(VIEWS_CHIP)/trk_chip.lef \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHIP)/trk_chip_$(corner).lib) $(VIEWS_CHIP)/trk_chip.gds

# CHECKS
# Each level's views are read back as they stand, without a rebuild: every Liberty view in sta,
# the LEF against the Liberty ports in openroad, and the netlist in sta with each corner's SPEF
# and each mode's SDC. All sessions run, and the target fails if any did.
VIEWS_CHECK_SCRIPT = flow/check_handoff.tcl
VIEWS_CHECK_LOGS = $(VIEWS_WORK)/check
VIEWS_TECH_LEF = $(VIEWS_PLATFORM)/lef/sg13g2_tech.lef
VIEWS_STA = flock $(VIEWS_WORK)/openroad.lock sta -no_init -no_splash -threads 2 -exit $(VIEWS_CHECK_SCRIPT)
VIEWS_CHECK_OPENROAD = flock $(VIEWS_WORK)/openroad.lock openroad -exit -no_init -no_splash -threads 2 $(VIEWS_CHECK_SCRIPT)

# $(1) level
define views_check
@mkdir -p $(VIEWS_CHECK_LOGS)
@status=0; \
export CHECK_TOP=$(1) CHECK_DIR=$(VIEWS_DIR)/$(1); \
CHECK_VIEW=liberty $(VIEWS_STA) > $(VIEWS_CHECK_LOGS)/$(1)_liberty.log 2>&1 || status=1; \
CHECK_VIEW=abstract CHECK_TECH_LEF=$(VIEWS_TECH_LEF) $(VIEWS_CHECK_OPENROAD) > $(VIEWS_CHECK_LOGS)/$(1)_abstract.log 2>&1 || status=1; \
$(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),CHECK_VIEW=timing CHECK_CORNER=$(corner) CHECK_MODE=$(mode) \
  CHECK_LIBS="$(VIEWS_LIBS_$(1)_$(corner))" $(VIEWS_STA) > $(VIEWS_CHECK_LOGS)/$(1)_$(corner)_$(mode).log 2>&1 || status=1; )) \
grep -h "^PASS\|^FAIL\|^Error" $(VIEWS_CHECK_LOGS)/$(1)_*.log; \
[ $$status = 0 ] || echo "views: a check of $(1) failed, see $(VIEWS_CHECK_LOGS)"; \
exit $$status
endef

.PHONY: views-check views-check-slice views-check-chip
views-check: views-check-slice views-check-chip

views-check-slice:
	$(call views_check,trk_slice)

views-check-chip:
	$(call views_check,trk_chip)
