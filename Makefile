# Horizon-TRK build and sign-off

SHELL      := /bin/bash
BUILD      := build
SIGNOFF    := signoff
PYTHON     := python3

LEVELS     := trk_slice trk_chip

.PHONY: all ci cases bench coverage mutants early checks clean

all: cases bench

# TEST CASES
cases:
	$(PYTHON) model/gen_slice_cases.py
	$(PYTHON) model/gen_chip_cases.py

# FUNCTION
bench: $(addprefix bench-,$(LEVELS))

bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out $(BUILD)/signoff/$*.bench

coverage: $(addprefix coverage-,$(LEVELS))

coverage-%:
	$(SIGNOFF) run signoff/$*.toml --only coverage --out $(BUILD)/signoff/$*.coverage

mutants: $(addprefix mutants-,$(LEVELS))

mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only mutants --out $(BUILD)/signoff/$*.mutants

# FLOW
-include flow/slice/slice.mk
-include flow/slice/eco.mk
-include flow/chip/chip.mk
-include flow/chip/fill.mk
-include flow/views.mk

# PROJECT CHECKS
# Four-state reset check of the chip RTL, and a shift through the slice's chain.
checks: slice-gpl-check
	$(PYTHON) scripts/xcheck.py
	$(PYTHON) scripts/scan_shift.py $(SLICE_RESULTS)/3_3_place_gp.odb

# SIGN-OFF
# The slice is routed and its views written first, and the slice is signed off before the chip's
# flow starts. The chip's flow takes the routed slice's views only once they exist, so the chip is
# made by a make of its own; where it fails, the chip's sign-off is not run and the target fails.
# Every check runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-slice signoff-chip own-checks

signoff:
	$(MAKE) slice-eco-views
	status=0; \
	$(MAKE) signoff-slice || status=1; \
	if $(MAKE) chip-final chip-fill; then \
	  $(MAKE) signoff-chip || status=1; \
	else \
	  echo "signoff: the chip's flow failed, so trk_chip is not signed off"; status=1; \
	fi; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

signoff-slice:
	$(SIGNOFF) run signoff/trk_slice.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/trk_slice

signoff-chip:
	$(SIGNOFF) run signoff/trk_chip.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/trk_chip

# PROJECT CHECKS AFTER LAYOUT
# What the sign-off command does not measure, on the final databases of both levels. The slice's
# parasitics come from its sign-off run where that run exists.
SLICE_FINAL = $(SLICE_ECO_RESULTS)/6_final
CHIP_FINAL = $(CHIP_RESULTS)/6_final

.PHONY: timing-checks physical-checks scan-checks flat-timing clock-checks lane-table pin-order utilization \
  channels window-density power-check tm2-spacing chip-layers xcheck scan-shift-slice scan-shift-chip

# Each check is a target of its own, so that make -k runs every one whatever the others find.
timing-checks: flat-timing clock-checks lane-table
physical-checks: utilization channels window-density power-check tm2-spacing pin-order chip-layers
scan-checks: xcheck scan-shift-slice scan-shift-chip

# The timing checks take each level's parasitics from its sign-off run where that run read the
# same database, and from the flow's own extraction otherwise.
flat-timing:
	$(PYTHON) scripts/flat_timing.py --chip $(CHIP_FINAL).odb --slice $(SLICE_FINAL).odb

clock-checks:
	$(PYTHON) scripts/clock_checks.py --chip $(CHIP_FINAL).odb --slice $(SLICE_FINAL).odb

lane-table:
	$(PYTHON) scripts/lane_table.py --chip $(CHIP_FINAL).odb --slice $(SLICE_FINAL).odb

pin-order:
	$(PYTHON) scripts/pin_order.py --chip $(CHIP_FINAL).odb --slice $(SLICE_FINAL).odb

utilization:
	$(PYTHON) scripts/utilization.py --slice-final $(SLICE_FINAL).odb --chip-final $(CHIP_FINAL).odb

channels:
	$(PYTHON) scripts/channels.py $(CHIP_FINAL).odb

# Signal and clock wires of the routed chip on Metal5 and below
chip-layers:
	$(PYTHON) scripts/check_chip_floorplan.py $(CHIP_RESULTS)/2_floorplan.odb --routed $(CHIP_FINAL).odb

window-density:
	$(PYTHON) scripts/window_density.py $(CHIP_RESULTS)/3_place.odb

power-check:
	$(PYTHON) scripts/power_check.py --slice $(BUILD)/signoff/trk_slice --chip $(BUILD)/signoff/trk_chip

tm2-spacing:
	$(PYTHON) scripts/tm2_spacing.py $(CHIP_FINAL)_filled.gds
	$(PYTHON) scripts/tm2_spacing.py $(SLICE_FINAL).gds

# Four-state reset check of the chip RTL, and a shift through every chain of both levels
xcheck:
	$(PYTHON) scripts/xcheck.py

scan-shift-slice:
	$(PYTHON) scripts/scan_shift.py $(SLICE_FINAL).odb --work $(BUILD)/scan_check/trk_slice

scan-shift-chip:
	$(PYTHON) scripts/scan_shift.py $(CHIP_FINAL).odb --slice $(SLICE_FINAL).v --work $(BUILD)/scan_check/trk_chip

own-checks: timing-checks physical-checks scan-checks route-checks

# ROUTE MARGIN
# No marker of either chip route (the base route and the repaired database's, with its antenna
# rounds) may stand five iterations in a row. The cases show the check passing on a clean route
# and failing on each kind of bad input.
CHIP_ROUTE_REPORTS = $(CHIP_WORK)/reports/ihp-sg13g2/trk_chip
CHIP_ROUTE_LOGS = $(CHIP_WORK)/logs/ihp-sg13g2/trk_chip
HELD_MARKER_CASES = held held_first held_antenna unparsed count missing

.PHONY: route-checks held-markers held-markers-cases
route-checks: held-markers

held-markers:
	status=0; for variant in base eco; do \
	  $(PYTHON) scripts/held_markers.py $(CHIP_ROUTE_REPORTS)/$$variant/5_route_drc.rpt \
	    $(CHIP_ROUTE_LOGS)/$$variant/5_2_route.log || status=1; \
	done; exit $$status

held-markers-cases:
	$(PYTHON) scripts/held_markers.py tests/cases/held_markers/clean/drc.rpt tests/cases/held_markers/clean/route.log
	@for case in $(HELD_MARKER_CASES); do \
	  if $(PYTHON) scripts/held_markers.py tests/cases/held_markers/$$case/drc.rpt \
	    tests/cases/held_markers/$$case/route.log > /dev/null; then \
	    echo "held-markers: case $$case passed, where it must fail"; exit 1; \
	  else echo "held-markers: case $$case fails, as it must"; fi; \
	done

# PROBE OF MOVES AFTER THE GLOBAL ROUTE
# The chip's global route stage moves cells after its route when a repair stops on a cell over
# the slice array (flow/chip/route_layers.tcl). The probe makes such moves on the slice's clock
# tree database, one outside an incremental session and one by the stage's procedure, and reports
# the pins that each leaves outside their nets' guides (scripts/probe_grt_moves.tcl).
PROBE_WORK = $(abspath $(BUILD)/probe_grt_moves)
PROBE_RESULTS = $(PROBE_WORK)/results/ihp-sg13g2/trk_slice/probe

.PHONY: probe-grt-moves
probe-grt-moves: slice-cts
	rm -rf $(PROBE_WORK)
	mkdir -p $(PROBE_RESULTS)
	cp $(SLICE_RESULTS)/4_cts.odb $(SLICE_RESULTS)/4_cts.sdc $(PROBE_RESULTS)/
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_FLOW_DIR)/config.mk WORK_HOME=$(PROBE_WORK) \
	  FLOW_VARIANT=probe CHIP_ROOT=$(abspath .) run RUN_SCRIPT=$(abspath scripts/probe_grt_moves.tcl) \
	  RUN_LOG_NAME_STEM=probe_grt_moves

# PROBE OF A NET WITH A SINGLE PIN THAT KEEPS ITS GUIDES
# On the slice's global route, one buffer's net is left with its driver alone and the buffer moved,
# once with the net's guides kept and once with them taken out (scripts/probe_stale_guides.tcl).
# Each detailed route is stopped when its track assignment starts (DRT-0181), past the reading of
# the guides; the target reports for each how the router ended or that it got that far, and fails
# unless the route without the guides got that far.
PROBE_GUIDE_WORK = $(abspath $(BUILD)/probe_stale_guides)

.PHONY: probe-stale-guides
probe-stale-guides: slice-route
	rm -rf $(PROBE_GUIDE_WORK)
	status=0; for clear in 0 1; do \
	  results=$(PROBE_GUIDE_WORK)/$$clear/results/ihp-sg13g2/trk_slice/probe; mkdir -p $$results; \
	  cp $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_RESULTS)/5_1_grt.sdc $$results/; \
	  log=$(PROBE_GUIDE_WORK)/probe_$$clear.log; \
	  ( setsid $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_FLOW_DIR)/config.mk \
	      WORK_HOME=$(PROBE_GUIDE_WORK)/$$clear FLOW_VARIANT=probe NUM_CORES=3 PROBE_CLEAR_GUIDES=$$clear run \
	      RUN_SCRIPT=$(abspath scripts/probe_stale_guides.tcl) RUN_LOG_NAME_STEM=probe_stale_guides > $$log 2>&1 & \
	    pid=$$!; \
	    while kill -0 $$pid 2> /dev/null && ! grep -q 'DRT-0181' $$log; do sleep 5; done; \
	    kill -- -$$pid 2> /dev/null; wait $$pid ); \
	  grep -h '^PROBE' $$log; \
	  if grep -q 'DRT-0181' $$log; then echo "probe: guides kept $$((1 - clear)): router reached track assignment"; \
	  else echo "probe: guides kept $$((1 - clear)): router stopped before track assignment:"; grep -h 'ERROR' $$log; \
	    test $$clear = 0 || status=1; fi; \
	done; exit $$status

# STAGE DIGESTS
# Every stage database of both levels, by its file's sha1 and by a digest of its content (DEF,
# guides and pin access points), for comparing two builds of one commit.
DIGEST_DBS = $(sort $(filter-out %-failed.odb,$(wildcard $(BUILD)/flow/trk_slice/results/ihp-sg13g2/trk_slice/*/[1-6]_*.odb \
  $(BUILD)/flow/trk_chip/results/ihp-sg13g2/trk_chip/*/[1-6]_*.odb)))

.PHONY: digests
digests:
	test -n "$(DIGEST_DBS)"
	printf '%s\n' $(DIGEST_DBS) | xargs -P 4 -I{} sh -c 'DIGEST_DB={} DIGEST_SCRATCH=$(BUILD)/digests/$$(echo {} | md5sum | cut -c1-8) \
	  openroad -exit -no_init -no_splash -threads 1 scripts/db_digest.tcl | grep "^DIGEST " || echo "DIGEST FAIL {}"' \
	  | sort -k4 > $(BUILD)/digests.txt
	cat $(BUILD)/digests.txt
	! grep -q 'DIGEST FAIL' $(BUILD)/digests.txt

# CONTINUOUS INTEGRATION
# slice-gpl-check also holds the placed slice to its floorplan and scan targets, chip-place-check and
# chip-window-density the placed chip to its floorplan rules and its windows' density bound.
ci: bench coverage mutants slice-gpl-check early checks chip-place-check chip-window-density held-markers-cases

# The chip's floorplan database against its slice array, buffer and channel rules. With the
# placed database, the channels' cells are judged too.
.PHONY: chip-floorplan-check chip-place-check
chip-floorplan-check: chip-floorplan
	$(PYTHON) scripts/check_chip_floorplan.py $(CHIP_RESULTS)/2_floorplan.odb

chip-place-check: chip-place
	$(PYTHON) scripts/check_chip_floorplan.py $(CHIP_RESULTS)/2_floorplan.odb --placed $(CHIP_RESULTS)/3_place.odb

# The slice is judged on its globally placed database, the chip on its placed database.
SLICE_EARLY_DB = $(SLICE_RESULTS)/3_3_place_gp.odb
CHIP_EARLY_DB = $(CHIP_RESULTS)/3_place.odb

early: slice-gpl-check chip-place
	$(SIGNOFF) run signoff/trk_slice.toml --early $(SLICE_EARLY_DB) --out $(BUILD)/signoff/trk_slice.early
	$(SIGNOFF) run signoff/trk_chip.toml --early $(CHIP_EARLY_DB) --out $(BUILD)/signoff/trk_chip.early

clean:
	rm -rf $(BUILD)/*
