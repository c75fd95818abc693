# ============================================================================
# Makefile  Synthesis, floorplan and placement of the Platte-SAE block
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c

include flow/config.mk

export FLOW_BUILD := build/flow
export NUM_CORES

ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
           RESULTS_DIR=$(CURDIR)/$(FLOW_BUILD)/results LOG_DIR=$(CURDIR)/$(FLOW_BUILD)/logs \
           REPORTS_DIR=$(CURDIR)/$(FLOW_BUILD)/reports OBJECTS_DIR=$(CURDIR)/$(FLOW_BUILD)/objects
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

CONSTRAINTS = $(wildcard flow/constraints/*)
SETUP       = flow/scripts/setup.tcl flow/config.mk $(CONSTRAINTS)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the hash of a stage's inputs and settings, and is rewritten
# only when that hash changes, so a stage reruns on new content and never on
# a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ cat $(INPUTS); echo "$(SETTINGS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: synth floorplan pdn global_place place

synth:        $(FLOW_BUILD)/results/1_synth.odb
floorplan:    $(FLOW_BUILD)/floorplan.odb
pdn:          $(FLOW_BUILD)/pdn.odb
global_place: $(FLOW_BUILD)/global_place.odb
place:        $(FLOW_BUILD)/place.odb

$(FLOW_BUILD)/synth.stamp: INPUTS = $(VERILOG_FILES) flow/config.mk
$(FLOW_BUILD)/synth.stamp: SETTINGS = $(VERILOG_FILES) $(FARROW_ORDER)
$(FLOW_BUILD)/synth.stamp: FORCE
	$(stamp)

$(FLOW_BUILD)/results/1_synth.odb: $(FLOW_BUILD)/synth.stamp
	test -n "$(strip $(VERILOG_FILES))" || { echo "design.json lists no RTL files"; exit 1; }
	rm -f $(FLOW_BUILD)/results/1_*
	$(ORFS) synth

$(FLOW_BUILD)/floorplan.stamp: INPUTS = $(FLOW_BUILD)/results/1_synth.odb flow/scripts/floorplan.tcl flow/scripts/scan.tcl $(SETUP)
$(FLOW_BUILD)/floorplan.stamp: SETTINGS = $(CORE_UTILIZATION) $(CORE_ASPECT_RATIO) $(CORE_MARGIN) $(MACRO_COLUMN_X) $(MACRO_CHANNEL) $(MACRO_HALO) $(REGISTER_ROW_DEPTH)
$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/results/1_synth.odb FORCE
	$(stamp)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.stamp
	mkdir -p $(FLOW_BUILD)/logs
	$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/logs/floorplan.log

$(FLOW_BUILD)/pdn.stamp: INPUTS = $(FLOW_BUILD)/floorplan.odb flow/scripts/pdn.tcl $(SETUP)
$(FLOW_BUILD)/pdn.stamp: $(FLOW_BUILD)/floorplan.odb FORCE
	$(stamp)

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.stamp
	$(OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(FLOW_BUILD)/logs/pdn.log

$(FLOW_BUILD)/global_place.stamp: INPUTS = $(FLOW_BUILD)/pdn.odb flow/scripts/global_place.tcl flow/scripts/scan.tcl \
                                           flow/scripts/share_ties.tcl $(SETUP)
$(FLOW_BUILD)/global_place.stamp: SETTINGS = $(PLACE_DENSITY) $(TIE_FANOUT) $(TIE_REACH) $(LANE_CAPTURE_DEPTH) \
                                          $(LANE_REGION_MARGIN) $(MACRO_HALO)
$(FLOW_BUILD)/global_place.stamp: $(FLOW_BUILD)/pdn.odb FORCE
	$(stamp)

$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/global_place.stamp
	$(OPENROAD) flow/scripts/global_place.tcl 2>&1 | tee $(FLOW_BUILD)/logs/global_place.log

$(FLOW_BUILD)/place.stamp: INPUTS = $(FLOW_BUILD)/global_place.odb flow/scripts/place.tcl $(SETUP)
$(FLOW_BUILD)/place.stamp: SETTINGS = $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN)
$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/global_place.odb FORCE
	$(stamp)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.stamp
	$(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(FLOW_BUILD)/logs/place.log

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------
.PHONY: power-sources check-power-sources check-power-sources-fails

POWER_TOML = signoff/platte_sae.power.toml

power-sources: $(FLOW_BUILD)/pdn.odb flow/scripts/power_sources.tcl
	POWER_DB=$(FLOW_BUILD)/pdn.odb POWER_TOML=$(POWER_TOML) $(OPENROAD) flow/scripts/power_sources.tcl

# The committed feed points must be those of the grid just built.
POWER_CHECKED ?= $(POWER_TOML)

check-power-sources: $(FLOW_BUILD)/pdn.odb flow/scripts/power_sources.tcl
	mkdir -p $(FLOW_BUILD)/cases
	POWER_DB=$(FLOW_BUILD)/pdn.odb POWER_TOML=$(FLOW_BUILD)/cases/power.toml $(OPENROAD) flow/scripts/power_sources.tcl
	cmp $(FLOW_BUILD)/cases/power.toml $(POWER_CHECKED) || { echo "$(POWER_CHECKED) is stale: run make power-sources"; exit 1; }

# The check must reject feed points of another grid.
check-power-sources-fails: $(FLOW_BUILD)/pdn.odb
	mkdir -p $(FLOW_BUILD)/cases
	sed '0,/TopMetal1/s/TopMetal1", [0-9.]*/TopMetal1", 1.000/' $(POWER_TOML) > $(FLOW_BUILD)/cases/power_moved.toml
	if $(MAKE) --no-print-directory check-power-sources POWER_CHECKED=$(FLOW_BUILD)/cases/power_moved.toml \
	    > $(FLOW_BUILD)/logs/check_power_moved.log 2>&1; then \
	    echo "check-power-sources passed a moved feed point"; exit 1; fi
	grep "is stale" $(FLOW_BUILD)/logs/check_power_moved.log

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
.PHONY: picture

PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef,$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef,$(ADDITIONAL_LEFS)

picture: $(FLOW_BUILD)/place.png

# KLayout warns about every supply wire whose layer the picture leaves out.
$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/place.odb flow/scripts/write_def.tcl flow/scripts/picture.py
	PICTURE_DB=$(FLOW_BUILD)/place.odb PICTURE_DEF=$(FLOW_BUILD)/place.def $(OPENROAD) flow/scripts/write_def.tcl
	klayout -zz -rd def_file=$(FLOW_BUILD)/place.def -rd lef_files=$(PICTURE_LEFS) \
	    -rd out_file=$@ -rd large_width=1200 -rd small_file=doc/layout_place.png -rd small_width=600 \
	    -r flow/scripts/picture.py 2>&1 | { grep -v "No mapping for layer" || true; } | tee $(FLOW_BUILD)/logs/picture.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
.PHONY: ci-flow check-floorplan check-floorplan-fails check-capture-fails early

ci-flow: global_place check-floorplan check-floorplan-fails check-capture-fails check-power-sources \
         check-power-sources-fails early

check-floorplan: $(FLOW_BUILD)/global_place.odb
	CHECK_FLOORPLAN=$(FLOW_BUILD)/floorplan.odb CHECK_PLACED=$(FLOW_BUILD)/global_place.odb \
	    $(OPENROAD) tests/check_floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/logs/check_floorplan.log

# The check must reject a floorplan with one bank turned the wrong way.
check-floorplan-fails: $(FLOW_BUILD)/global_place.odb
	mkdir -p $(FLOW_BUILD)/cases
	$(OPENROAD) tests/cases/flip_macro.tcl 2>&1 | tee $(FLOW_BUILD)/logs/flip_macro.log
	if CHECK_FLOORPLAN=$(FLOW_BUILD)/floorplan.odb CHECK_PLACED=$(FLOW_BUILD)/cases/flipped.odb \
	    $(OPENROAD) tests/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_flipped.log 2>&1; then \
	    echo "check_floorplan passed a flipped macro"; exit 1; fi
	grep "FLW-0070" $(FLOW_BUILD)/logs/check_flipped.log

# The check must reject a capture flop moved out of the lane strip.
check-capture-fails: $(FLOW_BUILD)/global_place.odb
	mkdir -p $(FLOW_BUILD)/cases
	$(OPENROAD) tests/cases/move_capture_flop.tcl 2>&1 | tee $(FLOW_BUILD)/logs/move_capture_flop.log
	if CHECK_FLOORPLAN=$(FLOW_BUILD)/floorplan.odb CHECK_PLACED=$(FLOW_BUILD)/cases/capture_moved.odb \
	    $(OPENROAD) tests/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_capture_moved.log 2>&1; then \
	    echo "check_floorplan passed a capture flop outside the lane strip"; exit 1; fi
	grep "FLW-0092" $(FLOW_BUILD)/logs/check_capture_moved.log

early: $(FLOW_BUILD)/global_place.odb
	signoff run signoff/platte_sae.toml --early $(FLOW_BUILD)/global_place.odb

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci

ci:
	bash tests/ci.sh
