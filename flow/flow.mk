FLOW_DEFAULT_GOAL := $(.DEFAULT_GOAL)
FLOW_WORK = $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/lafayette_cdr/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/lafayette_cdr/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS after the design configuration, so the list goes on the
# command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=4 DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: flow-inputs synth floorplan place cts grt route eco final gds ci-place check-floorplan test-check-floorplan flow-clean

# STAGE INPUTS
# Each stage depends on a digest of its own settings and scripts, which is rewritten only when
# its content changes. A stage is therefore redone for a change of content, never of date, and
# the stock flow's own date checks are bypassed by calling its do- steps.
STAMPS = $(FLOW_RESULTS)/stamps
RTL_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(or $(DESIGN_JSON),design.json) 2>/dev/null)
FUNC_SDC = constraints/lafayette_cdr_func.sdc
ROUTE_CORES = 8
HOLD_SLOW_MARGIN = 5

SYNTH_INPUTS = $(or $(DESIGN_JSON),design.json) $(RTL_FILES) $(FUNC_SDC)
FLOORPLAN_INPUTS = flow/core_size.tcl flow/pins.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/pdn.tcl flow/rc.tcl
PLACE_INPUTS = flow/scan_stitch.tcl flow/place_repair.tcl
CTS_INPUTS = flow/clock_tree.tcl flow/clock_procs.tcl flow/scan_restitch.tcl flow/hold_repair.tcl
GRT_INPUTS = flow/grt_setup.tcl
ROUTE_INPUTS =
ECO_INPUTS = flow/eco.tcl flow/eco_apply.tcl
FINAL_INPUTS = flow/final_setup.tcl

define stage-digest
$(STAMPS)/$(1).digest: FORCE
	@$(PYTHON) scripts/stage_digest.py --out $$@ --config flow/config.mk --sections $(2) \
		--files $(3) --text '$(FLOW_DONT_USE) $(PILOT_SAMPLES) $(4)'
endef

$(eval $(call stage-digest,synth,SYNTHESIS CONSTRAINTS,$(SYNTH_INPUTS)))
$(eval $(call stage-digest,floorplan,FLOORPLAN,$(FLOORPLAN_INPUTS)))
$(eval $(call stage-digest,place,PLACEMENT,$(PLACE_INPUTS)))
$(eval $(call stage-digest,cts,CLOCK_TREE,$(CTS_INPUTS) $(FUNC_SDC),$(HOLD_SLOW_MARGIN)))
$(eval $(call stage-digest,grt,ROUTING_AND_REPORTS,$(GRT_INPUTS)))
$(eval $(call stage-digest,route,ROUTING_AND_REPORTS,$(ROUTE_INPUTS),$(ROUTE_CORES)))
$(eval $(call stage-digest,eco,ROUTING_AND_REPORTS ECO,$(ECO_INPUTS) $(FUNC_SDC),$(ECO_PASSES)))
$(eval $(call stage-digest,final,ROUTING_AND_REPORTS,$(FINAL_INPUTS)))

.PHONY: FORCE
FORCE:

flow-inputs:
	@test -f $(or $(DESIGN_JSON),design.json) || { echo "no $(or $(DESIGN_JSON),design.json): nothing to synthesize"; exit 1; }

# STAGES
synth: flow-inputs $(FLOW_RESULTS)/1_synth.v
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_3_fillcell.odb
eco: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb
gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/1_synth.v: $(STAMPS)/synth.digest
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp -p $(FLOW_RESULTS)/1_2_yosys.v $@

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.v $(STAMPS)/floorplan.digest
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(STAMPS)/place.digest
	$(ORFS) do-place

# The tree is built by the project's own script. Hold is repaired in a session of the fast
# corner alone, then in one of the slow corner alone with a smaller margin (HOLD_SLOW_MARGIN),
# and the result stands in for the tree step's database.
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(STAMPS)/cts.digest
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_tree.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_repair.tcl RUN_LOG_NAME_STEM=4_2_hold CORNERS=fast \
		HOLD_INPUT=4_1_cts.odb HOLD_OUTPUT=4_2_hold.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_repair.tcl RUN_LOG_NAME_STEM=4_3_hold_slow CORNERS=slow \
		HOLD_INPUT=4_2_hold.odb HOLD_OUTPUT=4_3_hold_slow.odb HOLD_SLACK_MARGIN=$(HOLD_SLOW_MARGIN)
	cp -p $(FLOW_RESULTS)/4_3_hold_slow.odb $@

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(STAMPS)/grt.digest
	$(ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_1_grt.odb $(STAMPS)/route.digest
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell

# The ECO stage runs its passes in turn on the routed database, each with one corner and
# extracted parasitics. It swaps threshold voltages of logic cells and flops only, so no net is
# routed again and the clock tree stays as built: SLVT cells with setup slack to LVT for
# leakage, hold at FF and SS by slower cells, then setup at SS by faster ones.
ECO_PASSES = leakage:slow hold:fast hold:slow setup:slow

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(STAMPS)/eco.digest
	@input=5_3_fillcell.odb; \
	for pass in $(ECO_PASSES); do \
		repair=$${pass%:*}; corner=$${pass#*:}; output=5_4_eco_$${repair}_$${corner}.odb; \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$${repair}_$${corner} \
			CORNERS=$$corner NUM_CORES=$(ROUTE_CORES) ECO_REPAIR=$$repair ECO_INPUT=$$input || exit 1; \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply_$${repair}_$${corner} \
			CORNERS=$$corner ECO_REPAIR=$$repair ECO_INPUT=$$input ECO_OUTPUT=$$output || exit 1; \
		input=$$output; \
	done; \
	cp -p $(FLOW_RESULTS)/$$input $@
	cp -p $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb $(STAMPS)/final.digest
	$(ORFS) do-finish

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(ORFS) do-gds

# CI
PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb

# One flow call takes synthesis through global placement, so that RTL edited meanwhile is not
# synthesized a second time halfway.
ci-place: flow-inputs
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl RUN_LOG_NAME_STEM=ci_check_func \
		CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(CURDIR)/constraints/lafayette_cdr_func.sdc SCAN_ENABLE_FREE=0
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl RUN_LOG_NAME_STEM=ci_check_shift \
		CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(CURDIR)/constraints/lafayette_cdr_shift.sdc SCAN_ENABLE_FREE=0 CHECK_SHIFT=1
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl RUN_LOG_NAME_STEM=ci_check_flow \
		CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(CURDIR)/constraints/lafayette_cdr_func.sdc SCAN_ENABLE_FREE=1

# FLOORPLAN AND SCAN TARGETS
# The tree step stitches the chains again along its clock branches, so a database from that
# step on takes the second chain order.
chain-order = $(FLOW_RESULTS)/$(if $(filter 4_% 5_% 6_%,$(notdir $(1))),scan_chains_tree.tsv,scan_chains.tsv)

CHECK_FLOORPLAN_ODB ?= $(PLACED_ODB)
CHECK_FLOORPLAN_ARGS ?= --design $(CHECK_FLOORPLAN_ODB) --floorplan $(FLOW_RESULTS)/2_floorplan.odb \
	--chains $(call chain-order,$(CHECK_FLOORPLAN_ODB))

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_FLOORPLAN_ARGS='$(CHECK_FLOORPLAN_ARGS)'

# The kept case has a mirrored SRAM, six chains, a band pin on the north edge and a chain that
# ends on a synchronizer. The check must refuse it and name each of those faults.
BAD_FLOORPLAN_CASE = $(CURDIR)/tests/cases/floorplan_bad
BAD_FLOORPLAN_LOG = $(FLOW_WORK)/logs/asap7/lafayette_cdr/floorplan_bad/check_floorplan.log

test-check-floorplan:
	@if $(MAKE) --no-print-directory check-floorplan FLOW_VARIANT=floorplan_bad \
		CHECK_FLOORPLAN_ARGS='--case $(BAD_FLOORPLAN_CASE)'; then \
		echo "check_floorplan passed the bad case"; exit 1; \
	fi
	@while read -r line; do \
		grep -qF "FAIL: $$line" $(BAD_FLOORPLAN_LOG) || { echo "check_floorplan missed: $$line"; exit 1; }; \
	done < $(BAD_FLOORPLAN_CASE)/expected.txt
	@echo "check_floorplan refused the bad case as expected"

flow-clean:
	rm -rf $(FLOW_WORK)/results/asap7/lafayette_cdr/$(FLOW_VARIANT) $(FLOW_WORK)/logs/asap7/lafayette_cdr/$(FLOW_VARIANT) \
		$(FLOW_WORK)/objects/asap7/lafayette_cdr/$(FLOW_VARIANT) $(FLOW_WORK)/reports/asap7/lafayette_cdr/$(FLOW_VARIANT)

.DEFAULT_GOAL := $(FLOW_DEFAULT_GOAL)

# The kept case leaves the inputs without delays and names a port that does not exist. The
# placement check must refuse it and name both faults.
BAD_PLACE_CASE = $(CURDIR)/tests/cases/check_place_bad
BAD_PLACE_LOG = $(FLOW_LOGS)/check_place_bad.log

# The kept shift case holds scan_en at 1 by case analysis. The check
# must find the scan_en net and the scan inputs behind the clock gates without a timing check.
BAD_SHIFT_CASE = $(CURDIR)/tests/cases/check_place_shift_bad
BAD_SHIFT_LOG = $(FLOW_LOGS)/check_place_shift_bad.log

test-check-place:
	@if $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place_bad \
		CHECK_ODB=$(PLACED_ODB) CHECK_SDC=$(BAD_PLACE_CASE)/constraints.sdc SCAN_ENABLE_FREE=0; then \
		echo "check_place passed the bad case"; exit 1; \
	fi
	@while read -r line; do \
		grep -qF "FAIL: $$line" $(BAD_PLACE_LOG) || { echo "check_place missed: $$line"; exit 1; }; \
	done < $(BAD_PLACE_CASE)/expected.txt
	@echo "check_place refused the bad case as expected"
	@if $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place_shift_bad \
		CHECK_ODB=$(PLACED_ODB) CHECK_SDC=$(BAD_SHIFT_CASE)/constraints.sdc SCAN_ENABLE_FREE=0 CHECK_SHIFT=1; then \
		echo "check_place passed the bad shift case"; exit 1; \
	fi
	@while read -r line; do \
		grep -qF "FAIL: $$line" $(BAD_SHIFT_LOG) || { echo "check_place missed: $$line"; exit 1; }; \
	done < $(BAD_SHIFT_CASE)/expected.txt
	@echo "check_place refused the bad shift case as expected"
