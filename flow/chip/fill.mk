# CHIP FILL
# Fill shapes go into the top cell of a copy of the final GDS. The hash stamp holds the names and
# contents of the GDS and the script, so the fill reruns on a change of content only.
CHIP_RESULTS ?= build/flow/trk_chip/results/ihp-sg13g2/trk_chip/base
CHIP_FILL_DIR = build/fill
CHIP_FILL_SOURCE = $(CHIP_RESULTS)/6_final.gds
CHIP_FILLED_GDS = $(CHIP_RESULTS)/6_final_filled.gds
CHIP_FILL_INPUTS = $(CHIP_FILL_SOURCE) flow/chip/fill.py

.PHONY: chip-fill chip-fill-check chip-fill-force
chip-fill: $(CHIP_FILLED_GDS)

$(CHIP_FILL_DIR)/fill.sha256: chip-fill-force
	@mkdir -p $(@D)
	@test -s $(CHIP_FILL_SOURCE) || { echo "chip: no $(CHIP_FILL_SOURCE) to fill"; exit 1; }
	@( echo $(CHIP_FILL_INPUTS) ; cat $(CHIP_FILL_INPUTS) ) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "chip: fill inputs changed"; fi

$(CHIP_FILLED_GDS): $(CHIP_FILL_DIR)/fill.sha256
	rm -f $(CHIP_FILL_DIR)/6_final_filled.part.gds
	/usr/bin/time -f "fill run: %e s, %M KB" klayout -b -r flow/chip/fill.py -rd input=$(CHIP_FILL_SOURCE) \
	  -rd output=$(CHIP_FILL_DIR)/6_final_filled.part.gds > $(CHIP_FILL_DIR)/fill.log 2>&1
	mv $(CHIP_FILL_DIR)/6_final_filled.part.gds $@

# DENSITY CHECK
# The kit's density deck as sign-off runs it: deep mode, the tech rule values, the layout's
# extent as chip area. It fails on any marker and on a run that stops before its table.
# CHIP_FILL_CHECK_GDS names another layout, for example the unfilled one.
CHIP_FILL_CHECK_GDS ?= $(CHIP_FILLED_GDS)
CHIP_FILL_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
CHIP_FILL_CHECK = $(CHIP_FILL_DIR)/check/$(basename $(notdir $(CHIP_FILL_CHECK_GDS)))

chip-fill-check: $(CHIP_FILL_CHECK_GDS)
	@mkdir -p $(CHIP_FILL_DIR)/check
	rm -f $(CHIP_FILL_CHECK).lyrdb
	/usr/bin/time -f "density run: %e s, %M KB" klayout -b -r $(CHIP_FILL_KIT)/tech/drc/rule_decks/density.drc \
	  -rd input=$(abspath $<) -rd topcell=trk_chip -rd report=$(abspath $(CHIP_FILL_CHECK)).lyrdb -rd log=/dev/null \
	  -rd run_mode=deep -rd threads=1 -rd drc_json=$(CHIP_FILL_KIT)/python/sg13g2_pycell_lib/sg13g2_tech_mod.json \
	  -rd drc_json_default=$(CHIP_FILL_KIT)/tech/drc/rule_decks/sg13g2_tech_default.json > $(CHIP_FILL_CHECK).log 2>&1
	@grep -q "density table completed" $(CHIP_FILL_CHECK).log || { echo "density: the deck stopped early, see $(CHIP_FILL_CHECK).log"; exit 1; }
	@grep -E "Density %|density run" $(CHIP_FILL_CHECK).log | sed 's/^.*) : //'
	@markers=$$(grep -c "<item>" $(CHIP_FILL_CHECK).lyrdb); \
	  if [ "$$markers" != 0 ]; then \
	    grep -o "<category>[^<]*</category>" $(CHIP_FILL_CHECK).lyrdb | sed -n 's/<[^>]*>//gp' | sort | uniq -c; \
	    echo "density: $$markers markers in $(CHIP_FILL_CHECK).lyrdb"; exit 1; \
	  fi
	@echo "density: no marker"
