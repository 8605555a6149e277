.PHONY: check-clock test-check-clock check-cells test-check-cells hold-count clock-wire-fit

# CHECK INPUTS
# CHECK_VARIANT names the log folder, so that a check can read one variant's database and log
# elsewhere. CHECK_SPEF is optional and is taken by default only beside a final database.
CHECK_ODB ?= $(FLOW_RESULTS)/6_final.odb
CHECK_SPEF ?= $(if $(filter 6_final.odb,$(notdir $(CHECK_ODB))),$(dir $(CHECK_ODB))6_final.spef)
CHECK_VARIANT ?= $(FLOW_VARIANT)

# CLOCK TREE
# OpenSTA mixes the latencies of corners loaded together, so each corner has a session of its
# own. Every corner runs even when an earlier one fails, so that all are reported.
CLOCK_REPORT = $(ORFS) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl $(TYPICAL_LIBS) \
	CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC=$(CURDIR)/$(FUNC_SDC)

check-clock:
	@status=0; \
	for corner in slow typical fast; do \
		$(CLOCK_REPORT) FLOW_VARIANT=$(CHECK_VARIANT) RUN_LOG_NAME_STEM=check_clock_$$corner CORNERS=$$corner \
			|| status=1; \
	done; \
	exit $$status

# The kept case moves the clock pin of the register behind rot_code[0] up to the first buffer
# below the clk port, and adds a gate that the design lacks to the gates clocked ahead. The
# check must refuse it at the slow corner, name the register as a port register and as the
# earliest flop, and name the missing gate. The rewired nets have no extracted parasitics, so
# the case runs on placement estimates.
BAD_CLOCK_CASE = $(CURDIR)/tests/cases/clock_report_bad
BAD_CLOCK_LOG = $(FLOW_WORK)/logs/asap7/lafayette_cdr/clock_report_bad/check_clock_slow.log

test-check-clock:
	@rm -f $(BAD_CLOCK_LOG)
	@if $(CLOCK_REPORT) FLOW_VARIANT=clock_report_bad RUN_LOG_NAME_STEM=check_clock_slow CORNERS=slow CHECK_SPEF= \
		CHECK_CASE=$(BAD_CLOCK_CASE)/early_register.tcl; then \
		echo "clock_report passed the bad case"; exit 1; \
	fi
	@while read -r line; do \
		grep -qF "FAIL: $$line" $(BAD_CLOCK_LOG) || { echo "clock_report missed: $$line"; exit 1; }; \
	done < $(BAD_CLOCK_CASE)/expected.txt
	@echo "clock_report refused the bad case as expected"

# CELL SHARES
CELL_SHARES = $(ORFS) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/scripts/cell_shares.tcl RUN_LOG_NAME_STEM=check_cells \
	CORNERS=slow CHECK_ODB=$(CHECK_ODB) CHECK_SDC=$(CURDIR)/$(FUNC_SDC)

check-cells:
	$(CELL_SHARES) FLOW_VARIANT=$(CHECK_VARIANT)

# The kept case swaps the RVT XOR, XNOR and majority cells to SLVT and bypasses the four history
# running-sum gates. The check must refuse both.
BAD_CELLS_CASE = $(CURDIR)/tests/cases/cell_shares_bad
BAD_CELLS_LOG = $(FLOW_WORK)/logs/asap7/lafayette_cdr/cell_shares_bad/check_cells.log

test-check-cells:
	@rm -f $(BAD_CELLS_LOG)
	@if $(CELL_SHARES) FLOW_VARIANT=cell_shares_bad CHECK_CASE=$(BAD_CELLS_CASE)/swap_and_bypass.tcl; then \
		echo "cell_shares passed the bad case"; exit 1; \
	fi
	@while read -r line; do \
		grep -qF "FAIL: $$line" $(BAD_CELLS_LOG) || { echo "cell_shares missed: $$line"; exit 1; }; \
	done < $(BAD_CELLS_CASE)/expected.txt
	@echo "cell_shares refused the bad case as expected"

# HOLD BUFFERS
# Counts the hold buffers of a database by the pin group or registers that each chain starts
# from and the pin that it feeds.
HOLD_ODB ?= $(FLOW_RESULTS)/4_cts.odb

hold-count:
	$(ORFS) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/scripts/hold_count.tcl RUN_LOG_NAME_STEM=hold_count \
		HOLD_ODB=$(HOLD_ODB)

# CLOCK WIRE FIT
# The clock arrivals of a routed database at SS, from its extracted SPEF and from placement
# estimates with each candidate clock wire figure (resistance in kohm/um : capacitance in fF/um),
# compared flop by flop. The first two candidates are M5 and M6 of the platform. It chose the
# figures of the CLOCK TREE section (runs/clock_wire_fit.rst).
FIT_ODB ?= $(FLOW_RESULTS)/6_final.odb
FIT_SPEF ?= $(FLOW_RESULTS)/6_final.spef
FIT_DIR = $(FLOW_WORK)/reports/asap7/lafayette_cdr/$(FLOW_VARIANT)/clock_wire_fit
FIT_WIRES = 0.0193005:0.171593 0.0118619:0.176146 0.0193:0.146 0.0193:0.135 0.0193:0.12 \
	0.0164:0.146 0.0164:0.135 0.0125:0.146 0.014:0.155
FIT_GROUPS = u_regfile.u_loop_gain_gate.u_icg u_mm_detector.u_capture_gate.u_icg
CLOCK_ARRIVALS = $(ORFS) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/scripts/clock_arrivals.tcl CORNERS=slow \
	ARRIVALS_ODB=$(FIT_ODB)

clock-wire-fit:
	rm -rf $(FIT_DIR)
	mkdir -p $(FIT_DIR)
	@status=0; \
	$(CLOCK_ARRIVALS) RUN_LOG_NAME_STEM=clock_arrivals_extracted ARRIVALS_SPEF=$(FIT_SPEF) \
		ARRIVALS_OUT=$(FIT_DIR)/extracted.txt > $(FIT_DIR)/extracted.log 2>&1 & \
	for wires in $(FIT_WIRES); do \
		$(CLOCK_ARRIVALS) RUN_LOG_NAME_STEM=clock_arrivals_$$wires ARRIVALS_WIRE_RC="$${wires/:/ }" \
			ARRIVALS_OUT=$(FIT_DIR)/$$wires.txt > $(FIT_DIR)/$$wires.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	if [ $$status != 0 ]; then echo "clock-wire-fit: an arrival run failed, see $(FIT_DIR)/*.log"; exit 1; fi
	set -o pipefail; $(PYTHON) scripts/clock_wire_fit.py --extracted $(FIT_DIR)/extracted.txt \
		$(foreach wires,$(FIT_WIRES),--estimate '$(subst :, ,$(wires))=$(FIT_DIR)/$(wires).txt') \
		--groups $(FIT_GROUPS) | tee $(FIT_DIR)/fit.txt
