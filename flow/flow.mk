FLOW_DEFAULT_GOAL := $(.DEFAULT_GOAL)
FLOW_WORK = $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/lafayette_cdr/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/lafayette_cdr/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS after the design configuration, so the list goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=4 DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: flow-inputs synth floorplan place cts route final gds ci-place check-floorplan test-check-floorplan flow-clean

# STAGES
flow-inputs:
	@test -f $(or $(DESIGN_JSON),design.json) || { echo "no $(or $(DESIGN_JSON),design.json): nothing to synthesize"; exit 1; }

synth: flow-inputs
	$(ORFS) synth
	cp -p $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

gds: final
	$(ORFS) gds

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
CHECK_FLOORPLAN_ODB ?= $(PLACED_ODB)
CHECK_FLOORPLAN_ARGS ?= --design $(CHECK_FLOORPLAN_ODB) --floorplan $(FLOW_RESULTS)/2_floorplan.odb \
	--chains $(FLOW_RESULTS)/scan_chains.tsv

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

test-check-place:
	@if $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place_bad \
		CHECK_ODB=$(PLACED_ODB) CHECK_SDC=$(BAD_PLACE_CASE)/constraints.sdc SCAN_ENABLE_FREE=0; then \
		echo "check_place passed the bad case"; exit 1; \
	fi
	@while read -r line; do \
		grep -qF "FAIL: $$line" $(BAD_PLACE_LOG) || { echo "check_place missed: $$line"; exit 1; }; \
	done < $(BAD_PLACE_CASE)/expected.txt
	@echo "check_place refused the bad case as expected"
