# ============================================================================
# metal_eco.mk  Metal-only ECO on spare cells of the routed database
# ============================================================================
# make metal-eco ECO_CHANGES=FILE reconnects spare cells by the change list
# and routes the changed nets alone. The result stands under ECO_BUILD/final
# and has its own sign-off configuration.
#
# Change list, one change a line, # starts a comment:
#   drive   SPARE/OUTPUT  NET       a spare output drives a new net
#   connect SPARE/INPUT   NET       a spare input onto an existing or new net
#   tie     SPARE/INPUT   [LEVEL]   a spare input back to a tie of its cluster
#   diode   SPARE_DIODE   NET       a spare diode onto a net
#   move    CELL/INPUT    NET       a load pin of any cell onto another net
# A new net begins with ECO_NET_PREFIX and is made by its drive line. tie
# takes the level (low or high) that the pin had in the base database, unless
# one is given.

ECO_CHANGES    ?= tests/cases/eco_hold_trial.txt
ECO_BASE       ?= $(FLOW_BUILD)/final/6_final.odb
ECO_BUILD      ?= build/metal_eco
export ECO_NET_PREFIX ?= eco_

ECO_BASE_DEF = $(ECO_BASE:.odb=.def)
ECO_BASE_SDC = $(ECO_BASE:.odb=.sdc)
ECO_SCRIPTS  = flow/scripts/metal_eco_apply.tcl flow/scripts/metal_eco_route.tcl flow/scripts/metal_eco_splice.py \
               flow/scripts/metal_eco_finish.tcl flow/scripts/metal_eco_compare.py flow/scripts/setup.tcl
ECO_ENV      = ECO_BUILD=$(ECO_BUILD) ECO_BASE=$(ECO_BASE) ECO_BASE_SDC=$(ECO_BASE_SDC) \
               ECO_CHANGES=$(ECO_CHANGES)

.PHONY: metal-eco metal-eco-check metal-eco-check-fails metal-eco-compare-fails

metal-eco: $(ECO_BUILD)/final/6_final.gds

$(ECO_BUILD)/metal_eco.stamp: INPUTS = $(ECO_BASE) $(ECO_BASE_DEF) $(ECO_BASE_SDC) $(ECO_CHANGES) $(ECO_SCRIPTS) \
                                       flow/scripts/stream_gds.sh flow/metal_eco.mk
$(ECO_BUILD)/metal_eco.stamp: SETTINGS = $(ECO_NET_PREFIX) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
                                         $(DETAIL_ROUTE_ITERATIONS) $(ANTENNA_DIODE) $(TIE_FANOUT) $(STREAM_LEFS) $(STREAM_GDS)
$(ECO_BUILD)/metal_eco.stamp: FORCE
	$(stamp)

# Each session writes its own result, which the next checks for, since
# OpenROAD can crash and still exit with 0. The stage time runs from the
# check of the list to the GDS. The GDS is streamed as in the gds target,
# with the technology file beside the DEF.
$(ECO_BUILD)/final/6_final.gds: $(ECO_BUILD)/metal_eco.stamp
	rm -rf $(ECO_BUILD)/final $(ECO_BUILD)/reports $(ECO_BUILD)/logs
	rm -f $(ECO_BUILD)/patched.* $(ECO_BUILD)/routed.def $(ECO_BUILD)/spliced.def $(ECO_BUILD)/*.txt
	mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/final
	date +%s > $(ECO_BUILD)/logs/start
	$(ECO_ENV) $(OPENROAD) flow/scripts/metal_eco_apply.tcl 2>&1 | tee $(ECO_BUILD)/logs/apply.log
	test -f $(ECO_BUILD)/patched.def
	$(ECO_ENV) $(OPENROAD) flow/scripts/metal_eco_route.tcl 2>&1 | tee $(ECO_BUILD)/logs/route.log
	test -f $(ECO_BUILD)/routed.def
	python3 flow/scripts/metal_eco_splice.py $(ECO_BUILD)/patched.def $(ECO_BUILD)/routed.def \
	    $(ECO_BUILD)/touched.txt $(ECO_BUILD)/diodes.txt $(ECO_BUILD)/spliced.def 2>&1 | tee $(ECO_BUILD)/logs/splice.log
	$(ECO_ENV) $(OPENROAD) flow/scripts/metal_eco_finish.tcl 2>&1 | tee $(ECO_BUILD)/logs/finish.log
	test -f $(ECO_BUILD)/final/6_final.odb
	python3 flow/scripts/metal_eco_compare.py $(ECO_BASE_DEF) $(ECO_BUILD)/final/6_final.def \
	    $(ECO_BUILD)/clock_nets.txt $(ECO_BUILD)/changed.txt $(ECO_BUILD)/reports/metal_eco_compare.txt
	$(STREAM_TECH_FILE) --output $(ECO_BUILD)/final/klayout.lyt --reference-dir $(ECO_BUILD)/final
	$(STREAM) $(ECO_BUILD)/final/6_final.def $(ECO_BUILD)/final/klayout.lyt $@ $(ECO_BUILD)/logs/gds.log
	echo "stage took $$(( $$(date +%s) - $$(cat $(ECO_BUILD)/logs/start) )) s on $(NUM_CORES) threads" \
	    | tee -a $(ECO_BUILD)/reports/metal_eco.txt

# The list alone, on the base database
metal-eco-check:
	mkdir -p $(ECO_BUILD)/check
	$(ECO_ENV) ECO_BUILD=$(ECO_BUILD)/check ECO_CHECK_ONLY=1 $(OPENROAD) flow/scripts/metal_eco_apply.tcl

# The check must stop each bad list with its own message. The last list takes
# again a spare that the trial used, so it is checked against the trial's
# result.
ECO_BAD_LISTS = eco_bad_line:FLW-0301 eco_unknown_instance:FLW-0302 eco_unknown_pin:FLW-0303 \
                eco_unknown_net:FLW-0304 eco_nonspare_driver:FLW-0305 eco_net_prefix:FLW-0306 \
                eco_existing_net:FLW-0307 eco_open_spare:FLW-0308 eco_pin_twice:FLW-0309 \
                eco_connect_nonspare:FLW-0310 eco_scan_output:FLW-0311 eco_lost_loads:FLW-0312 \
                eco_clock_net:FLW-0314 eco_used_spare:FLW-0311

metal-eco-check-fails: $(ECO_BUILD)/final/6_final.gds
	mkdir -p $(ECO_BUILD)/cases
	for case in $(ECO_BAD_LISTS); do \
	    list=$${case%%:*}; id=$${case##*:}; base=$(ECO_BASE); \
	    if [ $$list = eco_used_spare ]; then base=$(ECO_BUILD)/final/6_final.odb; fi; \
	    if $(MAKE) --no-print-directory metal-eco-check ECO_CHANGES=tests/cases/$$list.txt ECO_BASE=$$base \
	        ECO_BUILD=$(ECO_BUILD)/cases/$$list > $(ECO_BUILD)/cases/$$list.log 2>&1; then \
	        echo "the change list check passed $$list.txt"; exit 1; fi; \
	    grep -q "$$id" $(ECO_BUILD)/cases/$$list.log || { echo "$$list.txt did not stop with $$id"; exit 1; }; \
	    echo "$$list.txt: $$(grep -m1 "$$id" $(ECO_BUILD)/cases/$$list.log)"; \
	done

# The comparison must stop a final DEF in which one wire of a clock net has
# moved by one track.
metal-eco-compare-fails: $(ECO_BUILD)/final/6_final.gds
	mkdir -p $(ECO_BUILD)/cases
	python3 tests/cases/eco_moved_clock_wire.py $(ECO_BUILD)/final/6_final.def $(ECO_BUILD)/clock_nets.txt \
	    $(ECO_BUILD)/cases/moved_clock_wire.def > $(ECO_BUILD)/cases/moved_clock_wire.txt
	if python3 flow/scripts/metal_eco_compare.py $(ECO_BASE_DEF) $(ECO_BUILD)/cases/moved_clock_wire.def \
	    $(ECO_BUILD)/clock_nets.txt $(ECO_BUILD)/changed.txt $(ECO_BUILD)/cases/compare.txt \
	    > $(ECO_BUILD)/cases/compare.log 2>&1; then \
	    echo "the comparison passed a moved clock wire"; exit 1; fi
	grep -F "FAIL: clock net $$(cat $(ECO_BUILD)/cases/moved_clock_wire.txt): wiring differs" $(ECO_BUILD)/cases/compare.txt
