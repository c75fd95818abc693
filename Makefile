# ============================================================================
# Makefile  Flow, checks and sign-off of the Platte-SAE block
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c

include flow/config.mk
include flow/route.mk
include flow/eco.mk
include flow/metal_eco.mk

export FLOW_BUILD := build/flow
PYTHON_EXE ?= python3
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
$(FLOW_BUILD)/synth.stamp: SETTINGS = $(VERILOG_FILES_LISTED) $(FARROW_ORDER)
$(FLOW_BUILD)/synth.stamp: FORCE
	$(stamp)

$(FLOW_BUILD)/results/1_synth.odb: $(FLOW_BUILD)/synth.stamp
	test -n "$(strip $(VERILOG_FILES))" || { echo "design.json lists no RTL files"; exit 1; }
	rm -f $(FLOW_BUILD)/results/1_*
	$(ORFS) synth

$(FLOW_BUILD)/floorplan.stamp: INPUTS = $(FLOW_BUILD)/results/1_synth.odb flow/scripts/floorplan.tcl flow/scripts/scan.tcl $(SETUP)
$(FLOW_BUILD)/floorplan.stamp: SETTINGS = $(DIE_AREA) $(CORE_AREA) $(MACRO_COLUMN_X) $(MACRO_CHANNEL) $(MACRO_HALO) $(REGISTER_ROW_DEPTH)
$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/results/1_synth.odb FORCE
	$(stamp)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.stamp
	mkdir -p $(FLOW_BUILD)/logs
	$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/logs/floorplan.log

$(FLOW_BUILD)/pdn.stamp: INPUTS = $(FLOW_BUILD)/floorplan.odb flow/scripts/pdn.tcl $(SETUP)
# Its own empty settings, so that it inherits none from the target that pulls it in
$(FLOW_BUILD)/pdn.stamp: SETTINGS =
$(FLOW_BUILD)/pdn.stamp: $(FLOW_BUILD)/floorplan.odb FORCE
	$(stamp)

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.stamp
	$(OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(FLOW_BUILD)/logs/pdn.log

$(FLOW_BUILD)/global_place.stamp: INPUTS = $(FLOW_BUILD)/pdn.odb flow/scripts/global_place.tcl flow/scripts/scan.tcl \
                                           flow/scripts/share_ties.tcl flow/scripts/spares.tcl $(SETUP)
$(FLOW_BUILD)/global_place.stamp: SETTINGS = $(PLACE_DENSITY) $(TIE_FANOUT) $(TIE_REACH) $(LANE_CAPTURE_DEPTH) \
                                          $(LANE_REGION_MARGIN) $(MACRO_HALO) $(READ_FLOP_REACH) \
                                          $(SPARE_PITCH) $(SPARE_REACH) $(SPARE_UNITS)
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
# Clock tree
# ----------------------------------------------------------------------------
# Three sessions: the trees with functional repair, hold repair in shift
# mode, and the functional check with the stage's report.
.PHONY: cts

cts: $(FLOW_BUILD)/cts.odb

CTS_SCRIPTS = flow/scripts/cts.tcl flow/scripts/cts_shift.tcl flow/scripts/cts_final.tcl \
              flow/scripts/clock_trunk.tcl flow/scripts/clock_report.tcl

$(FLOW_BUILD)/cts.stamp: INPUTS = $(FLOW_BUILD)/place.odb $(CTS_SCRIPTS) $(SETUP)
$(FLOW_BUILD)/cts.stamp: SETTINGS = $(CTS_SETUP_MARGIN) $(CTS_HOLD_MARGIN) $(MACRO_HALO) \
                                 $(CTS_BUF_LIST) $(CTS_ROOT_BUF) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) \
                                 $(CTS_BUF_DISTANCE) $(TRUNK_BUF) $(TAP_BUF) $(READ_BUF) $(GATE_FEED_BUF) $(LANE_BUF) \
                                 $(LANE_INVERTER) $(SPINE_PITCH) $(PAD_BUF) $(PAD_DELAY) $(BALANCE_ROUNDS) \
                                 $(SLEW_BUF) $(CLOCK_LEAF_SLEW) $(CLOCK_SLEW_LIMIT) $(SPARE_LEAF_REACH) $(RESET_TREE_BUF) \
                                 $(TRUNK_H_RESISTANCE) $(TRUNK_H_CAPACITANCE) $(TRUNK_V_RESISTANCE) $(TRUNK_V_CAPACITANCE)
$(FLOW_BUILD)/cts.stamp: $(FLOW_BUILD)/place.odb FORCE
	$(stamp)

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.stamp
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(FLOW_BUILD)/logs/cts.log
	$(OPENROAD) flow/scripts/cts_shift.tcl 2>&1 | tee $(FLOW_BUILD)/logs/cts_shift.log
	$(OPENROAD) flow/scripts/cts_final.tcl 2>&1 | tee $(FLOW_BUILD)/logs/cts_final.log

# ----------------------------------------------------------------------------
# Routing and GDS
# ----------------------------------------------------------------------------
.PHONY: global_route detail_route route_eco finish gds

global_route: $(FLOW_BUILD)/global_route.odb
detail_route: $(FLOW_BUILD)/detail_route.odb
route_eco:    $(FLOW_BUILD)/route_eco.odb
finish:       $(FLOW_BUILD)/final/6_final.odb
gds:          $(FLOW_BUILD)/final/6_final.gds

ROUTE_SETUP = $(SETUP) flow/scripts/route_slack.tcl

# OpenROAD can crash and still exit with 0, so each stage checks that its
# database was written.
$(FLOW_BUILD)/global_route.stamp: INPUTS = $(FLOW_BUILD)/cts.odb flow/scripts/global_route.tcl flow/scripts/clock_guides.tcl flow/route.mk $(ROUTE_SETUP)
$(FLOW_BUILD)/global_route.stamp: SETTINGS = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(GRT_CONGESTION_ITERATIONS) $(ROUTE_MAX_FANOUT) \
                                          $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(ANTENNA_DIODE) \
                                          $(ANTENNA_ITERATIONS) $(ANTENNA_RATIO_MARGIN) $(ROUTE_SLEW_MARGIN) $(ROUTE_CAP_MARGIN) $(ROUTE_MAX_WIRE_LENGTH) \
                                          $(TRUNK_LAYER) $(SPINE_LAYER)
$(FLOW_BUILD)/global_route.stamp: $(FLOW_BUILD)/cts.odb FORCE
	$(stamp)

$(FLOW_BUILD)/global_route.odb: $(FLOW_BUILD)/global_route.stamp
	rm -f $@
	$(OPENROAD) flow/scripts/global_route.tcl 2>&1 | tee $(FLOW_BUILD)/logs/global_route.log
	test -f $@

$(FLOW_BUILD)/detail_route.stamp: INPUTS = $(FLOW_BUILD)/global_route.odb flow/scripts/detail_route.tcl \
                                        flow/scripts/route_eco_extract.tcl flow/scripts/route_check.tcl $(ROUTE_SETUP)
$(FLOW_BUILD)/detail_route.stamp: SETTINGS = $(FILL_CELLS) $(DETAIL_ROUTE_ITERATIONS) $(ANTENNA_DIODE) \
                                          $(ANTENNA_ITERATIONS) $(ANTENNA_RATIO_MARGIN) $(ANTENNA_ROUTE_ROUNDS)
$(FLOW_BUILD)/detail_route.stamp: $(FLOW_BUILD)/global_route.odb FORCE
	$(stamp)

$(FLOW_BUILD)/detail_route.odb: $(FLOW_BUILD)/detail_route.stamp
	rm -f $@
	$(OPENROAD) flow/scripts/detail_route.tcl 2>&1 | tee $(FLOW_BUILD)/logs/detail_route.log
	test -f $@

# The last electrical and hold misses are repaired on the routed database.
$(FLOW_BUILD)/route_eco.stamp: INPUTS = $(FLOW_BUILD)/detail_route.odb flow/scripts/route_eco_misses.tcl flow/scripts/route_eco_extract.tcl \
                                        flow/scripts/route_eco.tcl flow/scripts/route_eco_route.tcl \
                                        flow/scripts/route_eco_check.tcl flow/scripts/route_check.tcl \
                                        flow/scripts/clock_guides.tcl flow/eco.mk $(ROUTE_SETUP)
$(FLOW_BUILD)/route_eco.stamp: SETTINGS = $(ECO_CAP_SCALE) $(ECO_SETUP_MARGIN) $(ECO_SETUP_SCALE) $(ECO_HOLD_MARGIN) $(ECO_HOLD_SCALE) $(ECO_HOLD_CELL) $(ECO_HOLD_SETUP_ROOM) $(ECO_REACH) $(ECO_BUF) $(ECO_REROUTE_NETS) $(ECO_PATCHES) $(FILL_CELLS) $(DETAIL_ROUTE_ITERATIONS) \
                                       $(ANTENNA_DIODE) $(ANTENNA_ITERATIONS) $(ANTENNA_RATIO_MARGIN) $(ANTENNA_ROUTE_ROUNDS)
$(FLOW_BUILD)/route_eco.stamp: $(FLOW_BUILD)/detail_route.odb FORCE
	$(stamp)

$(FLOW_BUILD)/route_eco.odb: $(FLOW_BUILD)/route_eco.stamp
	rm -f $@ $(FLOW_BUILD)/route_eco_misses.txt $(FLOW_BUILD)/route_eco_hold.txt $(FLOW_BUILD)/route_eco_edited.odb \
	    $(FLOW_BUILD)/route_eco_unchecked.odb $(FLOW_BUILD)/route_eco_check.pass
	$(OPENROAD) flow/scripts/route_eco_misses.tcl 2>&1 | tee $(FLOW_BUILD)/logs/route_eco_misses.log
	test -f $(FLOW_BUILD)/route_eco_misses.txt
	test -f $(FLOW_BUILD)/route_eco_hold.txt
	$(OPENROAD) flow/scripts/route_eco.tcl 2>&1 | tee $(FLOW_BUILD)/logs/route_eco.log
	# With no miss route_eco.tcl passes the routed database on itself
	if [ ! -f $(FLOW_BUILD)/route_eco_unchecked.odb ]; then \
	    test -f $(FLOW_BUILD)/route_eco_edited.odb; \
	    $(OPENROAD) flow/scripts/route_eco_route.tcl 2>&1 | tee $(FLOW_BUILD)/logs/route_eco_route.log; \
	fi
	test -f $(FLOW_BUILD)/route_eco_unchecked.odb
	$(OPENROAD) flow/scripts/route_eco_check.tcl 2>&1 | tee $(FLOW_BUILD)/logs/route_eco_check.log
	test -f $(FLOW_BUILD)/route_eco_check.pass
	mv $(FLOW_BUILD)/route_eco_unchecked.odb $@

$(FLOW_BUILD)/finish.stamp: INPUTS = $(FLOW_BUILD)/route_eco.odb flow/scripts/finish.tcl $(SETUP)
$(FLOW_BUILD)/finish.stamp: SETTINGS =
$(FLOW_BUILD)/finish.stamp: $(FLOW_BUILD)/route_eco.odb FORCE
	$(stamp)

$(FLOW_BUILD)/final/6_final.odb: $(FLOW_BUILD)/finish.stamp
	rm -f $@
	$(OPENROAD) flow/scripts/finish.tcl 2>&1 | tee $(FLOW_BUILD)/logs/finish.log
	test -f $@

# The kit's technology file names its LEFs relative to the DEF's folder, so
# it is made beside the DEF.
STREAM = STREAM_MAP=$(STREAM_MAP) STREAM_GDS="$(STREAM_GDS)" STREAM_ALLOW_EMPTY='$(STREAM_ALLOW_EMPTY)' \
         flow/scripts/stream_gds.sh
STREAM_TECH_FILE = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(STREAM_TECH) \
                   --lef-files $(STREAM_LEFS) --map-files $(STREAM_MAP)

$(FLOW_BUILD)/gds.stamp: INPUTS = $(FLOW_BUILD)/final/6_final.def flow/scripts/stream_gds.sh \
                                  $(STREAM_TECH) $(STREAM_MAP) $(STREAM_LEFS) $(STREAM_GDS)
$(FLOW_BUILD)/gds.stamp: SETTINGS = $(STREAM_LEFS) $(STREAM_GDS) $(STREAM_ALLOW_EMPTY)
$(FLOW_BUILD)/gds.stamp: $(FLOW_BUILD)/final/6_final.odb FORCE
	$(stamp)

$(FLOW_BUILD)/final/6_final.gds: $(FLOW_BUILD)/gds.stamp
	$(STREAM_TECH_FILE) --output $(FLOW_BUILD)/final/klayout.lyt --reference-dir $(FLOW_BUILD)/final
	$(STREAM) $(FLOW_BUILD)/final/6_final.def $(FLOW_BUILD)/final/klayout.lyt $@ $(FLOW_BUILD)/logs/gds.log

# Filled copy
# The signed-off GDS carries no fill. The kit's global TopMetal2 minimum
# cannot be met without the chip's straps, and the extraction does not see
# fill. The copy is for the chip's fill step; the record of run r19 gives its
# density figures.
.PHONY: fill
fill: $(FLOW_BUILD)/final/6_filled.gds

$(FLOW_BUILD)/fill.stamp: INPUTS = $(FLOW_BUILD)/final/6_final.gds flow/scripts/fill.py
$(FLOW_BUILD)/fill.stamp: $(FLOW_BUILD)/final/6_final.gds FORCE
	$(stamp)

$(FLOW_BUILD)/final/6_filled.gds: $(FLOW_BUILD)/fill.stamp
	rm -f $@
	FILL_THREADS=$(NUM_CORES) $(PYTHON_EXE) flow/scripts/fill.py $(FLOW_BUILD)/final/6_final.gds $@ 2>&1 \
	    | tee $(FLOW_BUILD)/logs/fill.log
	test -f $@

# Streaming must stop when the technology file's LEF paths count from another
# folder than the DEF's, here the build folder above it.
.PHONY: check-gds-fails

check-gds-fails: $(FLOW_BUILD)/final/6_final.gds
	mkdir -p $(FLOW_BUILD)/cases
	$(STREAM_TECH_FILE) --output $(FLOW_BUILD)/cases/klayout.lyt --reference-dir $(FLOW_BUILD)
	if $(STREAM) $(FLOW_BUILD)/final/6_final.def $(FLOW_BUILD)/cases/klayout.lyt $(FLOW_BUILD)/cases/misread.gds \
	    $(FLOW_BUILD)/logs/gds_misread.log > /dev/null; then \
	    echo "streaming passed a technology file with misplaced LEF paths"; exit 1; fi
	grep "the DEF reader warned" $(FLOW_BUILD)/logs/gds_misread.log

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

# The routed picture is drawn from the GDS, with the routing layers of the
# top cell and the macro outlines.
.PHONY: picture-routed

picture-routed: $(FLOW_BUILD)/final/layout.png

$(FLOW_BUILD)/final/layout.png: $(FLOW_BUILD)/final/6_final.gds flow/scripts/picture_routed.py
	klayout -zz -rd gds_file=$(FLOW_BUILD)/final/6_final.gds -rd out_file=$@ -rd large_width=1200 \
	    -rd small_file=doc/layout.png -rd small_width=600 -r flow/scripts/picture_routed.py \
	    2>&1 | tee $(FLOW_BUILD)/logs/picture_routed.log

# ----------------------------------------------------------------------------
# Power estimate
# ----------------------------------------------------------------------------
# Workload power of a placed database before routing. Its netlist runs the
# locked testbench's workload, and the timer takes every pin's activity from
# that run, at the typical corner with placement parasitics. For example
# make power-estimate ESTIMATE_DB=build/flow/cts.odb NUM_CORES=4. A routed
# database can be given ESTIMATE_SPEF, a typical-corner SPEF such as
# sign-off's, to be read in place of the estimate.
.PHONY: power-estimate power-estimate-fails

ESTIMATE_DB      ?= $(FLOW_BUILD)/cts.odb
ESTIMATE_WORK    ?= $(FLOW_BUILD)/power_estimate
ESTIMATE_REPORT  ?= $(FLOW_BUILD)/reports/power_estimate.txt
ESTIMATE_SPEF    ?=
ESTIMATE_TIMEOUT ?= 3600
ESTIMATE_RUN      = +test=workload +seed=1 +period_ns=8.695
BENCH_FILES      := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' design.json)
SRAM_MODELS       = $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SRAM_DIR)/verilog/$(SRAM_NAME).v
ESTIMATE          = ESTIMATE_DB=$(ESTIMATE_DB) ESTIMATE_SPEF=$(ESTIMATE_SPEF) ESTIMATE_SCOPE=power_bench/bench/dut

# The standard cells' models come from their Liberty functions, the clock
# gate's from its own file and the SRAM's from the kit. The trace code of
# some 200,000 pins compiles in seconds at -O0 and takes minutes a file at
# -O1, and it runs only once, at the start. Verilator leaves out of the
# trace every name whose last part after a dot begins with an underscore,
# which most of the synthesized cells' names do, hence --trace-underscore.
power-estimate: $(ESTIMATE_DB)
	rm -rf $(ESTIMATE_WORK) $(ESTIMATE_REPORT)
	mkdir -p $(ESTIMATE_WORK) $(dir $(ESTIMATE_REPORT))
	date +%s > $(ESTIMATE_WORK)/start
	ESTIMATE_DB=$(ESTIMATE_DB) ESTIMATE_NETLIST=$(ESTIMATE_WORK)/netlist.v \
	    $(OPENROAD) flow/scripts/power_netlist.tcl 2>&1 | tee $(ESTIMATE_WORK)/netlist.log
	test -s $(ESTIMATE_WORK)/netlist.v
	yosys -q -l $(ESTIMATE_WORK)/yosys.log -p "read_liberty -ignore_miss_func $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	    write_verilog -noattr $(ESTIMATE_WORK)/cells.v"
	verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style --top-module power_bench \
	    -Mdir $(ESTIMATE_WORK)/obj -j $(NUM_CORES) --build-jobs $(NUM_CORES) --output-split-cfuncs 1000 \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" -DFUNCTIONAL --timescale 1ns/1ps \
	    flow/scripts/power_bench.vlt $(ESTIMATE_WORK)/cells.v tests/signoff/sg13g2_slgcp_1.v $(SRAM_MODELS) \
	    $(ESTIMATE_WORK)/netlist.v $(BENCH_FILES) flow/scripts/power_bench.sv > $(ESTIMATE_WORK)/verilator.log 2>&1 \
	    || { tail -n 20 $(ESTIMATE_WORK)/verilator.log; exit 1; }
	echo "simulation built in $$(( $$(date +%s) - $$(cat $(ESTIMATE_WORK)/start) )) s"
	timeout $(ESTIMATE_TIMEOUT) $(ESTIMATE_WORK)/obj/Vpower_bench $(ESTIMATE_RUN) +activity=$(ESTIMATE_WORK)/activity.saif \
	    > $(ESTIMATE_WORK)/bench.log 2>&1 || { tail -n 20 $(ESTIMATE_WORK)/bench.log; exit 1; }
	grep -qx "BENCH PASS" $(ESTIMATE_WORK)/bench.log \
	    || { echo "the workload did not pass on the netlist, see $(ESTIMATE_WORK)/bench.log"; exit 1; }
	$(ESTIMATE) ESTIMATE_SAIF=$(ESTIMATE_WORK)/activity.saif ESTIMATE_REPORT=$(ESTIMATE_REPORT) \
	    ESTIMATE_UNANNOTATED=$(ESTIMATE_WORK)/unannotated.txt \
	    $(OPENROAD) flow/scripts/power_estimate.tcl 2>&1 | tee $(ESTIMATE_WORK)/power.log
	for section in Annotation "Power (mW)" "Parts (mW)" "power_estimate PASS"; do \
	    grep -q "^$$section" $(ESTIMATE_REPORT) || { echo "$(ESTIMATE_REPORT) has no line $$section"; exit 1; }; \
	done
	sed -n 's/^FIGURE /Workload        /p' $(ESTIMATE_WORK)/bench.log >> $(ESTIMATE_REPORT)
	echo "Run time        $$(( $$(date +%s) - $$(cat $(ESTIMATE_WORK)/start) )) s" >> $(ESTIMATE_REPORT)

# The estimate must stop on activity that was recorded under another
# instance name of the block than the one it reads.
power-estimate-fails:
	test -s $(ESTIMATE_WORK)/activity.saif || { echo "no activity in $(ESTIMATE_WORK): run make power-estimate first"; exit 1; }
	mkdir -p $(ESTIMATE_WORK)/cases
	sed -f tests/cases/power_scope.sed $(ESTIMATE_WORK)/activity.saif > $(ESTIMATE_WORK)/cases/activity.saif
	if $(ESTIMATE) ESTIMATE_SAIF=$(ESTIMATE_WORK)/cases/activity.saif ESTIMATE_REPORT=$(ESTIMATE_WORK)/cases/power_estimate.txt \
	    ESTIMATE_UNANNOTATED=$(ESTIMATE_WORK)/cases/unannotated.txt \
	    $(OPENROAD) flow/scripts/power_estimate.tcl > $(ESTIMATE_WORK)/cases/power.log 2>&1; then \
	    echo "power_estimate.tcl passed activity of another instance"; exit 1; fi
	grep "FLW-0215" $(ESTIMATE_WORK)/cases/power.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
.PHONY: ci-flow check-floorplan check-floorplan-fails check-capture-fails check-abstract-fails early

ci-flow: global_place check-floorplan check-floorplan-fails check-capture-fails check-abstract-fails \
         check-power-sources check-power-sources-fails early

# The die and the pins are held to release 1.0's committed abstract.
export CHECK_ABSTRACT = views/platte_sae.lef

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

# The check must reject a lane clock pin moved half a pitch along its edge,
# which the comparison with the abstract alone finds. The pin is moved in the
# placed database, not in the abstract, since the check guards against the
# flow moving a pin under the chip's floorplan.
check-abstract-fails: $(FLOW_BUILD)/global_place.odb
	mkdir -p $(FLOW_BUILD)/cases
	$(OPENROAD) tests/cases/move_pin.tcl 2>&1 | tee $(FLOW_BUILD)/logs/move_pin.log
	if CHECK_FLOORPLAN=$(FLOW_BUILD)/floorplan.odb CHECK_PLACED=$(FLOW_BUILD)/cases/pin_moved.odb \
	    $(OPENROAD) tests/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_pin_moved.log 2>&1; then \
	    echo "check_floorplan passed a pin away from the abstract"; exit 1; fi
	grep "FLW-0098.*pin lane_clk1 " $(FLOW_BUILD)/logs/check_pin_moved.log
	grep "FLW-0090.* 1 floorplan checks failed" $(FLOW_BUILD)/logs/check_pin_moved.log

early: $(FLOW_BUILD)/global_place.odb
	signoff run signoff/platte_sae.toml --early $(FLOW_BUILD)/global_place.odb

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci

ci:
	bash tests/ci.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The hand-off views first, so that the sign-off run's rebuilt check holds the
# committed views to views of this database. Then the whole sign-off run on
# the routed block, and the project's own checks on the same database with the
# parasitics that sign-off extracted. All three always run, and any failing
# fails the target.
.PHONY: signoff signoff-checks

SIGNOFF_OUT = build/signoff/platte_sae
# The run writes its figures to runs/signoff.csv, which the record check reads.
SIGNOFF_ARGS ?= --record
SPEF_LINKS  = $(FLOW_BUILD)/checks/spef

signoff: gds
	mkdir -p $(FLOW_BUILD)/logs
	status=0; \
	$(MAKE) --no-print-directory views views-fails || status=1; \
	signoff run signoff/platte_sae.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) 2>&1 | tee $(FLOW_BUILD)/logs/signoff.log || status=1; \
	$(MAKE) --no-print-directory -k signoff-checks || status=1; \
	exit $$status

signoff-checks:
	mkdir -p $(SPEF_LINKS)
	test -s $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
	test -s $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
	ln -sfn $(abspath $(SIGNOFF_OUT))/parasitics/slow_1p08V_125C.spef $(SPEF_LINKS)/slow.spef
	ln -sfn $(abspath $(SIGNOFF_OUT))/parasitics/fast_1p32V_m40C.spef $(SPEF_LINKS)/fast.spef
	$(MAKE) --no-print-directory -k checks CHECK_SPEF='$(SPEF_LINKS)/{corner}.spef'

# ----------------------------------------------------------------------------
# Power breakdown
# ----------------------------------------------------------------------------
# The sign-off power of the workload by cell group, clock branch and unit,
# from the instance table of a sign-off run and the netlist of its database.
# Another run is given on the command line, for example
# make power-breakdown POWER_SIGNOFF=other/signoff/platte_sae POWER_NETLIST=other/flow/final/6_final.v POWER_RUN=r16
.PHONY: power-breakdown power_breakdown-fails

POWER_SIGNOFF   ?= $(SIGNOFF_OUT)
POWER_INSTANCES ?= $(POWER_SIGNOFF)/power/instances.tsv
POWER_NETLIST   ?= $(FLOW_BUILD)/final/6_final.v
POWER_RUN       ?=
POWER_BREAKDOWN ?= build/reports/power_breakdown.txt
BREAKDOWN = $(PYTHON_EXE) flow/scripts/power_breakdown.py --netlist $(POWER_NETLIST) \
            --report $(POWER_SIGNOFF)/report.json --design design.json

power-breakdown:
	mkdir -p $(dir $(POWER_BREAKDOWN))
	$(BREAKDOWN) $(if $(POWER_RUN),--run $(POWER_RUN)) $(POWER_INSTANCES) > $(POWER_BREAKDOWN).new
	mv $(POWER_BREAKDOWN).new $(POWER_BREAKDOWN)
	cat $(POWER_BREAKDOWN)

# The breakdown must reject a table with an unknown master, a cut line and a
# missing macro, each with its own message.
power_breakdown-fails:
	mkdir -p $(CHECK_CASES)
	sed -f tests/cases/power_instances_bad.sed $(POWER_INSTANCES) > $(CHECK_CASES)/power_instances_bad.tsv
	if $(BREAKDOWN) $(CHECK_CASES)/power_instances_bad.tsv > $(CHECK_CASES)/power_breakdown.log 2>&1; then \
	    echo "power_breakdown.py accepted a bad instance table"; exit 1; fi
	cat $(CHECK_CASES)/power_breakdown.log
	grep -q "cannot classify .* sg13g2_sdfrtpq_1" $(CHECK_CASES)/power_breakdown.log
	grep -q ":3: 5 fields" $(CHECK_CASES)/power_breakdown.log
	grep -q "the table sums to .* the sign-off total is" $(CHECK_CASES)/power_breakdown.log

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------
# The workload run of the locked testbench on the RTL, with a counter bound
# to every register group, gives each group's load share. The flop counts
# come from a synthesized netlist before scan, for example
# make register-groups GROUPS_NETLIST=other/flow/results/1_2_yosys.v GROUPS_RUN=r16
.PHONY: register-groups register_groups-fails

GROUPS_WORK      = build/power
GROUPS_BENCH     = $(GROUPS_WORK)/obj/bench
GROUPS_NETLIST  ?= $(FLOW_BUILD)/results/1_2_yosys.v
GROUPS_RUN      ?=
REGISTER_GROUPS ?= build/reports/register_groups.txt
DESIGN_JSON      = python3 -c 'import json; design = json.load(open("design.json")); print($(1))'
GROUPS_SOURCES   = $(shell $(call DESIGN_JSON," ".join(design["files"] + design["bench"]["files"])))
GROUPS_TOP       = $(shell $(call DESIGN_JSON,design["bench"]["top"]))
# the bench's workload entry, at the core_clk period of design.json
GROUPS_WORKLOAD  = $(shell $(call DESIGN_JSON,[entry for entry in design["bench"]["plusargs"] \
                   if "+test=workload" in entry.split()][0] + " +period_ns=%g" \
                   % [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk"][0]))
SRAM_MODELS      = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
                   RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_2P_512x32_c2_bm_bist.v)
GROUPS_MODELS    = $(SRAM_MODELS) tests/signoff/sg13g2_slgcp_1.v tests/power/sae_power_group.sv \
                   tests/power/sae_power_binds.sv

# The bench is two-state with random initial values, and its C++ is split
# into four groups so that four jobs compile it.
$(GROUPS_BENCH): $(GROUPS_SOURCES) $(GROUPS_MODELS) design.json
	test -n "$(PDK_ROOT)"
	rm -rf $(GROUPS_WORK)/obj
	mkdir -p $(GROUPS_WORK)
	verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL --top-module $(GROUPS_TOP) \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	    --x-initial unique --x-assign unique --output-split-cfuncs 1000 --output-groups 4 \
	    --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    --Mdir $(GROUPS_WORK)/obj -o bench $(GROUPS_MODELS) $(GROUPS_SOURCES) 2>&1 | tee $(GROUPS_WORK)/build.log
	test -x $@

$(GROUPS_WORK)/workload.log: $(GROUPS_BENCH)
	$(GROUPS_BENCH) +verilator+seed+1 $(GROUPS_WORKLOAD) > $@.new 2>&1
	grep -q "^BENCH PASS" $@.new
	mv $@.new $@

register-groups: $(GROUPS_WORK)/workload.log
	mkdir -p $(dir $(REGISTER_GROUPS))
	python3 tests/power/register_groups.py $(GROUPS_WORK)/workload.log $(GROUPS_NETLIST) \
	    $(if $(GROUPS_RUN),--run $(GROUPS_RUN)) --workload "$(GROUPS_WORKLOAD)" > $(REGISTER_GROUPS).new
	mv $(REGISTER_GROUPS).new $(REGISTER_GROUPS)
	cat $(REGISTER_GROUPS)

# The table must fail, and list the flops, when a group of one lane is missing.
register_groups-fails: $(GROUPS_WORK)/workload.log
	mkdir -p $(CHECK_CASES)
	sed -f tests/cases/register_groups_bad.sed $(GROUPS_WORK)/workload.log > $(CHECK_CASES)/workload_bad.log
	if python3 tests/power/register_groups.py $(CHECK_CASES)/workload_bad.log $(GROUPS_NETLIST) \
	    --workload "$(GROUPS_WORKLOAD)" > $(CHECK_CASES)/register_groups.txt 2> $(CHECK_CASES)/register_groups.log; then \
	    echo "register_groups.py accepted a run with a group missing"; exit 1; fi
	cat $(CHECK_CASES)/register_groups.log
	grep -q "^FAIL: 32 flops in no group" $(CHECK_CASES)/register_groups.log
	grep -q "^u_lane2.u_ring_rd  sae_ring_rd  window\[0\]\[63\]" $(CHECK_CASES)/register_groups.txt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# From the routed database, into build/views: GDS, LEF abstract, Liberty at
# the slow and fast corners (each in a session of its own), netlist, SPEF at
# both corners and the constraints of both modes. Each is then read back in
# the tool that uses it. The abstract, the models and the constraints are
# also committed under views/, and the sign-off run's rebuilt check holds
# them equal to the ones built here.
.PHONY: views views-fails views-min-arcs views-ports views-ports-fails views-update

VIEWS_DIR     = build/views
PORTS_NETLIST = $(FLOW_BUILD)/final/6_final.v
export VIEWS_DIR

# The views are built ahead of the sign-off run, so their parasitics come from
# a run of sign-off's extraction alone, on the same database with the same
# rules, via resistances and corner scaling as the whole run. The flow's own
# extraction has neither the via resistances nor the corners.
VIEWS_RC   = build/signoff/views_rc
VIEWS_SPEF = $(VIEWS_RC)/parasitics

views: gds
	mkdir -p $(FLOW_BUILD)/logs
	signoff run signoff/platte_sae.toml --only parasitics --out $(VIEWS_RC) 2>&1 | tee $(FLOW_BUILD)/logs/views_parasitics.log
	test -s $(VIEWS_SPEF)/slow_1p08V_125C.spef
	test -s $(VIEWS_SPEF)/fast_1p32V_m40C.spef
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	for corner in slow fast; do \
	    VIEW_CORNER=$$corner SIGNOFF_SPEF_DIR=$(VIEWS_SPEF) $(OPENROAD) flow/scripts/views_slews.tcl \
	        2>&1 | tee $(FLOW_BUILD)/logs/views_slews_$$corner.log; \
	    test -s $(VIEWS_DIR)/input_slews_$$corner.tcl; \
	    VIEW_CORNER=$$corner SIGNOFF_SPEF_DIR=$(VIEWS_SPEF) $(OPENROAD) flow/scripts/views_timing.tcl \
	        2>&1 | tee $(FLOW_BUILD)/logs/views_$$corner.log; \
	    test -s $(VIEWS_DIR)/platte_sae_$$corner.lib; \
	done
	$(MAKE) --no-print-directory views-min-arcs
	$(OPENROAD) flow/scripts/views_abstract.tcl 2>&1 | tee $(FLOW_BUILD)/logs/views_abstract.log
	test -s $(VIEWS_DIR)/platte_sae.lef
	cp $(FLOW_BUILD)/final/6_final.gds $(VIEWS_DIR)/platte_sae.gds
	cp $(FLOW_BUILD)/final/6_final.v $(VIEWS_DIR)/platte_sae.v
	cp $(VIEWS_SPEF)/slow_1p08V_125C.spef $(VIEWS_DIR)/platte_sae_slow.spef
	cp $(VIEWS_SPEF)/fast_1p32V_m40C.spef $(VIEWS_DIR)/platte_sae_fast.spef
	tclsh flow/scripts/views_constraints.tcl 2>&1 | tee $(FLOW_BUILD)/logs/views_constraints.log
	test -s $(VIEWS_DIR)/platte_sae_func.sdc
	test -s $(VIEWS_DIR)/platte_sae_shift.sdc
	sta -no_init -exit flow/scripts/views_read.tcl 2>&1 | tee $(FLOW_BUILD)/logs/views_read.log
	grep -q '^PASS: views read back' $(FLOW_BUILD)/logs/views_read.log
	$(PYTHON_EXE) flow/scripts/views_check.py $(VIEWS_DIR)/platte_sae.lef $(VIEWS_DIR)/platte_sae.gds
	$(MAKE) --no-print-directory views-ports

# After a change of the design, the views just built replace the committed
# ones.
COMMITTED_VIEWS = platte_sae.lef platte_sae_slow.lib platte_sae_fast.lib platte_sae_func.sdc platte_sae_shift.sdc

views-update:
	for view in $(COMMITTED_VIEWS); do test -s $(VIEWS_DIR)/$$view; done
	for view in $(COMMITTED_VIEWS); do cp $(VIEWS_DIR)/$$view views/$$view; done

# The pin check must reject an abstract whose first signal pin has moved
# 20 um away from its label.
views-fails: views
	mkdir -p $(FLOW_BUILD)/checks/cases
	python3 tests/cases/move_lef_pin.py $(VIEWS_DIR)/platte_sae.lef $(FLOW_BUILD)/checks/cases/moved_pin.lef
	if $(PYTHON_EXE) flow/scripts/views_check.py $(FLOW_BUILD)/checks/cases/moved_pin.lef \
	        $(VIEWS_DIR)/platte_sae.gds; then \
	    echo "views_check.py accepted an abstract with a moved pin"; exit 1; \
	fi
	$(MAKE) --no-print-directory views-ports-fails

# Port timing of each Liberty model against the routed netlist with the
# sign-off parasitics, one corner per session, merged into port_timing.txt.
VIEWS_PORTS = PORTS_NETLIST=$(PORTS_NETLIST) SIGNOFF_SPEF_DIR=$(VIEWS_SPEF) \
              sta -no_init -no_splash -threads $(NUM_CORES) -exit flow/scripts/views_ports.tcl

# The models carry the late path of each output alone. Where the block's own
# minimum clock-to-output lies below it, a lowered copy of the arc is added.
views-min-arcs:
	test -s $(PORTS_NETLIST)
	mkdir -p $(FLOW_BUILD)/logs
	for corner in slow fast; do \
	    VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_PORTS) 2>&1 | tee $(FLOW_BUILD)/logs/views_late_$$corner.log; \
	    test -s $(VIEWS_DIR)/port_arcs_$$corner.txt; \
	    mv $(VIEWS_DIR)/port_arcs_$$corner.txt $(VIEWS_DIR)/port_arcs_late_$$corner.txt; \
	    mv $(VIEWS_DIR)/port_arcs_$$corner.txt.edges $(VIEWS_DIR)/port_arcs_late_$$corner.txt.edges; \
	    $(PYTHON_EXE) flow/scripts/views_min_arcs.py $(VIEWS_DIR)/platte_sae_$$corner.lib \
	        $(VIEWS_DIR)/port_arcs_late_$$corner.txt $(VIEWS_DIR)/platte_sae_$$corner.lib.new; \
	    mv $(VIEWS_DIR)/platte_sae_$$corner.lib.new $(VIEWS_DIR)/platte_sae_$$corner.lib; \
	done

views-ports:
	test -s $(PORTS_NETLIST)
	mkdir -p $(FLOW_BUILD)/logs
	rm -f $(VIEWS_DIR)/port_arcs_slow.txt $(VIEWS_DIR)/port_arcs_fast.txt $(VIEWS_DIR)/port_timing.txt
	for corner in slow fast; do \
	    VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_PORTS) 2>&1 | tee $(FLOW_BUILD)/logs/views_ports_$$corner.log; \
	done
	$(PYTHON_EXE) flow/scripts/views_ports.py $(VIEWS_DIR)

# The port check must reject a slow model whose first lane data input has its
# setup at the rising edge raised by 0.2 ns, with a finding on that input that
# the unchanged model does not give.
SHIFTED_SETUP = $(FLOW_BUILD)/checks/cases/shifted_setup

views-ports-fails:
	test -s $(VIEWS_DIR)/port_arcs_fast.txt
	test -s $(VIEWS_DIR)/port_timing.txt
	rm -rf $(SHIFTED_SETUP)
	mkdir -p $(SHIFTED_SETUP)
	python3 tests/cases/shift_lib_setup.py $(VIEWS_DIR)/platte_sae_slow.lib $(SHIFTED_SETUP)/platte_sae_slow.lib \
	    > $(SHIFTED_SETUP)/port.txt
	cp $(VIEWS_DIR)/port_arcs_fast.txt $(SHIFTED_SETUP)/
	VIEW_CORNER=slow VIEWS_DIR=$(SHIFTED_SETUP) $(VIEWS_PORTS) 2>&1 | tee $(FLOW_BUILD)/logs/views_ports_shifted.log
	if $(PYTHON_EXE) flow/scripts/views_ports.py $(SHIFTED_SETUP) > $(SHIFTED_SETUP)/check.log; then \
	    echo "views_ports.py accepted a model with a shifted setup"; exit 1; \
	fi
	grep -F "FAIL: slow $$(cat $(SHIFTED_SETUP)/port.txt) setup at lane_clk" $(SHIFTED_SETUP)/check.log \
	    > $(SHIFTED_SETUP)/findings.txt
	grep -vxF -f $(VIEWS_DIR)/port_timing.txt $(SHIFTED_SETUP)/findings.txt

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------
# Checks beside the sign-off command, each with a bad input that it must
# reject. The databases and netlist can be given on the command line, for
# example make clock_report CHECK_DB=build/cts/cts.odb. Without CHECK_SPEF the
# timing checks estimate parasitics from placement, and {corner} in its path
# stands for slow or fast.
.PHONY: checks scan_shift fourstate clock_report capture_report utilization fill_check spare_report cell_table \
        scan_shift-fails fourstate-fails clock_report-fails capture_report-fails utilization-fails \
        route_eco_check-fails fill_check-fails spare_report-fails

CHECK_THREADS      ?= 2
CHECK_NETLIST      ?= $(FLOW_BUILD)/final/6_final.v
CHECK_DB           ?= $(FLOW_BUILD)/final/6_final.odb
CHECK_SPEF         ?=
CHECK_FLOORPLAN_DB ?= $(FLOW_BUILD)/floorplan.odb
CHECK_PLACED_DB    ?= $(FLOW_BUILD)/place.odb
CHECK_FINAL_DB     ?= $(FLOW_BUILD)/final/6_final.odb
CHECK_GDS          ?= $(FLOW_BUILD)/final/6_final.gds
CHECK_FILLED_GDS   ?= $(FLOW_BUILD)/final/6_filled.gds
CHECK_REPORTS       = $(FLOW_BUILD)/reports
CHECK_CASES         = $(FLOW_BUILD)/checks/cases
export CHECK_THREADS
export CHECK_WORK = $(FLOW_BUILD)/checks

checks: scan_shift fourstate clock_report capture_report utilization fill_check spare_report \
        scan_shift-fails fourstate-fails clock_report-fails capture_report-fails utilization-fails \
        route_eco_check-fails fill_check-fails spare_report-fails

scan_shift:
	python3 tests/signoff/scan_shift.py $(CHECK_NETLIST) $(CHECK_REPORTS)/scan_shift.txt \
	    --work $(CHECK_WORK)/scan_shift --threads $(CHECK_THREADS)

fourstate:
	python3 tests/signoff/fourstate.py $(CHECK_REPORTS)/fourstate.txt --work $(CHECK_WORK)/fourstate \
	    --netlist $(CHECK_NETLIST)

clock_report:
	bash tests/signoff/by_corner.sh clock_report $(CHECK_DB) $(CHECK_REPORTS)/clock_report.txt $(CHECK_SPEF)

capture_report:
	bash tests/signoff/by_corner.sh capture_report $(CHECK_DB) $(CHECK_REPORTS)/capture_report.txt $(CHECK_SPEF)

utilization:
	mkdir -p $(CHECK_WORK)
	UTILIZATION_FLOORPLAN=$(CHECK_FLOORPLAN_DB) UTILIZATION_PLACED=$(CHECK_PLACED_DB) UTILIZATION_FINAL=$(CHECK_FINAL_DB) \
	    UTILIZATION_REPORT=$(CHECK_REPORTS)/utilization.txt timeout 600 \
	    openroad -exit -no_init -threads $(CHECK_THREADS) tests/signoff/utilization.tcl 2>&1 | tee $(CHECK_WORK)/utilization.log

SPARE_CHECK = SPARE_REACH_LIMIT=$(SPARE_REACH_LIMIT) timeout 600 openroad -exit -no_init -threads $(CHECK_THREADS) \
              tests/signoff/spare_report.tcl

# Spare clusters against the 120 um reach, with their mix and ties
SPARE_REACH_LIMIT ?= 120.0
export TIE_FANOUT

spare_report:
	mkdir -p $(CHECK_WORK) $(CHECK_REPORTS)
	SPARE_DB=$(CHECK_FINAL_DB) SPARE_REPORT=$(CHECK_REPORTS)/spare_report.txt $(SPARE_CHECK) 2>&1 \
	    | tee $(CHECK_WORK)/spare_report.log
	grep -qx "spare_report PASS" $(CHECK_REPORTS)/spare_report.txt

# Logic cells by function, from which the spare mix was chosen
cell_table:
	mkdir -p $(CHECK_REPORTS)
	python3 flow/scripts/cell_table.py $(CHECK_NETLIST) $(CHECK_REPORTS)/cell_functions.txt

# The shift must corrupt lane 0's chain once its capture flops are reset by
# the enable bit (Platte-SAE Design Review, finding R5).
scan_shift-fails:
	mkdir -p $(CHECK_CASES)
	python3 tests/cases/scan_lane_reset.py $(CHECK_NETLIST) $(CHECK_CASES)/scan_lane_reset.v
	if python3 tests/signoff/scan_shift.py $(CHECK_CASES)/scan_lane_reset.v $(CHECK_CASES)/scan_shift.txt \
	    --work $(CHECK_CASES)/scan_shift --threads $(CHECK_THREADS); then \
	    echo "scan_shift passed a lane reset that follows the enable bit"; exit 1; fi
	grep -E "^LANE chain 5 .* errors [1-9]" $(CHECK_CASES)/scan_shift.txt

fourstate-fails:
	mkdir -p $(CHECK_CASES)
	sed -f tests/cases/fourstate_strobe_reset.sed rtl/sae_out.sv > $(CHECK_CASES)/sae_out.sv
	if python3 tests/signoff/fourstate.py $(CHECK_CASES)/fourstate.txt --work $(CHECK_CASES)/fourstate \
	    --replace rtl/sae_out.sv=$(CHECK_CASES)/sae_out.sv; then \
	    echo "fourstate passed an out_strobe that reset leaves unknown"; exit 1; fi
	grep "^rtl: UNKNOWN out_strobe" $(CHECK_CASES)/fourstate.txt

# Each bad case writes its corner files under the cases folder, apart from
# the real check's.
clock_report-fails:
	mkdir -p $(CHECK_CASES)
	CASE_DB=$(CHECK_DB) CASE_OUT=$(CHECK_CASES)/late_leaf.odb \
	    openroad -exit -no_init -threads $(CHECK_THREADS) tests/cases/clock_report_late_leaf.tcl
	if CHECK_WORK=$(CHECK_CASES) bash tests/signoff/by_corner.sh clock_report $(CHECK_CASES)/late_leaf.odb \
	    $(CHECK_CASES)/clock_report.txt; then \
	    echo "clock_report passed an AXI register clocked late"; exit 1; fi
	grep -E "^axi_clk +registers .* FAIL" $(CHECK_CASES)/clock_report.txt

capture_report-fails:
	mkdir -p $(CHECK_CASES)
	CASE_DB=$(CHECK_DB) CASE_OUT=$(CHECK_CASES)/slow_bit.odb \
	    openroad -exit -no_init -threads $(CHECK_THREADS) tests/cases/capture_report_slow_bit.tcl
	if CHECK_WORK=$(CHECK_CASES) bash tests/signoff/by_corner.sh capture_report $(CHECK_CASES)/slow_bit.odb \
	    $(CHECK_CASES)/capture_report.txt; then \
	    echo "capture_report passed a lane with one capture input delayed"; exit 1; fi
	grep -E "^1 .* FAIL.*spread" $(CHECK_CASES)/capture_report.txt

utilization-fails:
	mkdir -p $(CHECK_CASES)
	CASE_DB=$(CHECK_PLACED_DB) CASE_OUT=$(CHECK_CASES)/extra_macros.odb \
	    openroad -exit -no_init -threads $(CHECK_THREADS) tests/cases/utilization_extra_macros.tcl
	if UTILIZATION_FLOORPLAN=$(CHECK_FLOORPLAN_DB) UTILIZATION_PLACED=$(CHECK_CASES)/extra_macros.odb \
	    UTILIZATION_FINAL=$(CHECK_FINAL_DB) UTILIZATION_REPORT=$(CHECK_CASES)/utilization.txt timeout 600 \
	    openroad -exit -no_init -threads $(CHECK_THREADS) tests/signoff/utilization.tcl > $(CHECK_CASES)/utilization.log 2>&1; then \
	    echo "utilization passed two more SRAMs in the placed database"; exit 1; fi
	grep -E "^placed .* FAIL" $(CHECK_CASES)/utilization.txt

# The spare report must reject a layout whose central cluster is missing, and
# one whose chain-ending spare flop also drives a gate.
spare_report-fails:
	mkdir -p $(CHECK_CASES)
	CASE_DB=$(CHECK_FINAL_DB) CASE_OUT=$(CHECK_CASES)/spare_removed.odb \
	    openroad -exit -no_init -threads $(CHECK_THREADS) tests/cases/spare_cluster_removed.tcl
	if SPARE_DB=$(CHECK_CASES)/spare_removed.odb SPARE_REPORT=$(CHECK_CASES)/spare_report.txt $(SPARE_CHECK) \
	    > $(CHECK_CASES)/spare_report.log 2>&1; then \
	    echo "spare_report passed a layout without its central cluster"; exit 1; fi
	grep -E "^FAIL: reach .* above 120.0 um" $(CHECK_CASES)/spare_report.txt
	CASE_DB=$(CHECK_FINAL_DB) CASE_OUT=$(CHECK_CASES)/spare_flop_load.odb \
	    openroad -exit -no_init -threads $(CHECK_THREADS) tests/cases/spare_flop_logic_load.tcl
	if SPARE_DB=$(CHECK_CASES)/spare_flop_load.odb SPARE_REPORT=$(CHECK_CASES)/spare_flop_load.txt $(SPARE_CHECK) \
	    > $(CHECK_CASES)/spare_flop_load.log 2>&1; then \
	    echo "spare_report passed a spare flop that drives a gate"; exit 1; fi
	grep -E "^FAIL: spare_c[0-9]+_flop0/Q drives more than a scan input" $(CHECK_CASES)/spare_flop_load.txt

fill_check: $(CHECK_FILLED_GDS)
	mkdir -p $(CHECK_REPORTS)
	$(PYTHON_EXE) tests/signoff/fill_check.py $(CHECK_GDS) $(CHECK_FILLED_GDS) $(CHECK_REPORTS)/fill_check.txt

# The fill check must reject a fill rectangle written on Metal3's drawing
# datatype.
fill_check-fails: $(CHECK_FILLED_GDS)
	mkdir -p $(CHECK_CASES)
	$(PYTHON_EXE) tests/cases/fill_on_drawing.py $(CHECK_FILLED_GDS) $(CHECK_CASES)/fill_on_drawing.gds
	if $(PYTHON_EXE) tests/signoff/fill_check.py $(CHECK_GDS) $(CHECK_CASES)/fill_on_drawing.gds \
	    $(CHECK_CASES)/fill_check.txt > $(CHECK_CASES)/fill_check.log 2>&1; then \
	    echo "fill_check passed fill on a drawing datatype"; exit 1; fi
	grep "^FAIL: 30/0 differs from the streamed GDS in the top cell" $(CHECK_CASES)/fill_check.txt

# The ECO stage's connectivity check must stop a routed database in which one
# net has lost its wiring.
route_eco_check-fails:
	mkdir -p $(CHECK_CASES)/route_eco
	test -f $(FLOW_BUILD)/route_eco_opens_before.txt
	CASE_DB=$(FLOW_BUILD)/route_eco.odb CASE_OUT=$(CHECK_CASES)/open_net.odb \
	    openroad -exit -no_init -threads $(CHECK_THREADS) tests/cases/open_net.tcl
	rm -f $(CHECK_CASES)/route_eco/reports/route_eco.txt
	if ECO_CHECK_DB=$(CHECK_CASES)/open_net.odb ECO_CHECK_OUT=$(CHECK_CASES)/route_eco \
	    openroad -exit -no_init -threads $(CHECK_THREADS) flow/scripts/route_eco_check.tcl \
	    > $(CHECK_CASES)/route_eco_check.log 2>&1 && test -f $(CHECK_CASES)/route_eco/route_eco_check.pass; then \
	    echo "the ECO check passed a net without wiring"; exit 1; fi
	grep -E "^  open: " $(CHECK_CASES)/route_eco/reports/route_eco.txt
