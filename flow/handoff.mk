.PHONY: handoff check-views test-check-views

# HAND-OFF VIEWS
# The views are written from the final database as it stands, without rebuilding any stage, so
# make gds must run first. The platform's extraction rules hold a single model, so the finish
# step's SPEF serves every corner.
HANDOFF_DIR = $(CURDIR)/build/handoff/$(FLOW_VARIANT)
HANDOFF_INPUTS = $(addprefix $(FLOW_RESULTS)/,6_final.odb 6_final.gds 6_final.v 6_final.spef)
HANDOFF_CORNERS = ss:slow tt:typical ff:fast

# The flow's configuration has no typical corner, so its libraries are named here.
TYPICAL_LIBS = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
WRITE_VIEWS = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl HANDOFF_DIR=$(HANDOFF_DIR) $(TYPICAL_LIBS)

handoff:
	@for input in $(HANDOFF_INPUTS); do \
		test -f $$input || { echo "handoff: $$input is missing, run make gds first"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF_DIR)/lafayette_cdr.gds
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF_DIR)/lafayette_cdr.v
	cp $(FLOW_RESULTS)/6_final.spef $(HANDOFF_DIR)/lafayette_cdr.spef
	$(WRITE_VIEWS) RUN_LOG_NAME_STEM=handoff_abstract HANDOFF_VIEW=abstract
	for mode in func shift; do \
		$(WRITE_VIEWS) RUN_LOG_NAME_STEM=handoff_$$mode HANDOFF_VIEW=$$mode \
			HANDOFF_SDC=$(CURDIR)/constraints/lafayette_cdr_$$mode.sdc || exit 1; \
	done
	for pair in $(HANDOFF_CORNERS); do \
		$(WRITE_VIEWS) RUN_LOG_NAME_STEM=handoff_$${pair%:*} HANDOFF_VIEW=$${pair%:*} CORNERS=$${pair#*:} \
			HANDOFF_SDC=$(CURDIR)/constraints/lafayette_cdr_views.sdc || exit 1; \
	done
	ls -l $(HANDOFF_DIR)

# VIEW CHECK
# The block's own port timing is taken on the final database in a session of each corner, and
# the views are compared with it and with the func port budgets.
VIEWS_REPORTS = $(FLOW_WORK)/reports/asap7/lafayette_cdr/$(FLOW_VARIANT)
VIEWS_TIMING = $(foreach pair,$(HANDOFF_CORNERS),$(VIEWS_REPORTS)/port_timing_$(lastword $(subst :, ,$(pair))).tsv)
CHECK_VIEWS_ARGS = --timing $(VIEWS_REPORTS) --corners '$(HANDOFF_CORNERS)' --pins flow/pins.tcl

PORT_TIMING = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/port_timing.tcl $(TYPICAL_LIBS) \
	CHECK_SDC=$(CURDIR)/constraints/lafayette_cdr_views.sdc CHECK_REFERENCE_SDC=$(HANDOFF_DIR)/lafayette_cdr_func.sdc

$(VIEWS_REPORTS)/port_timing_%.tsv:
	$(PORT_TIMING) RUN_LOG_NAME_STEM=port_timing_$* CORNERS=$* CHECK_TIMING_OUT=$@

check-views:
	for pair in $(HANDOFF_CORNERS); do \
		corner=$${pair#*:}; rm -f $(VIEWS_REPORTS)/port_timing_$$corner.tsv; \
		$(PORT_TIMING) RUN_LOG_NAME_STEM=port_timing_$$corner CORNERS=$$corner \
			CHECK_TIMING_OUT=$(VIEWS_REPORTS)/port_timing_$$corner.tsv || exit 1; \
	done
	$(PYTHON) scripts/check_views.py --views $(HANDOFF_DIR) $(CHECK_VIEWS_ARGS)

# The kept case damages copies of the views: 30 ps more setup on sym_valid at SS, rot_code[0]
# on the west edge, sym_soft[5] without input delays in func and a Tcl variable in shift. The
# check must refuse it and name each of those faults. It reuses the block's own timing.
BAD_VIEWS_CASE = $(CURDIR)/tests/cases/views_bad
BAD_VIEWS_DIR = $(CURDIR)/build/handoff/$(FLOW_VARIANT)_bad
BAD_VIEWS_LOG = $(FLOW_LOGS)/check_views_bad.log

test-check-views: $(VIEWS_TIMING)
	@mkdir -p $(FLOW_LOGS)
	@$(PYTHON) $(BAD_VIEWS_CASE)/damage.py --views $(HANDOFF_DIR) --out $(BAD_VIEWS_DIR) \
		|| { echo "cannot build the bad views from $(HANDOFF_DIR)"; exit 1; }
	@if $(PYTHON) scripts/check_views.py --views $(BAD_VIEWS_DIR) $(CHECK_VIEWS_ARGS) > $(BAD_VIEWS_LOG) 2>&1; then \
		cat $(BAD_VIEWS_LOG); echo "check_views passed the bad case"; exit 1; \
	fi
	@cat $(BAD_VIEWS_LOG)
	@while read -r line; do \
		grep -qF "FAIL: $$line" $(BAD_VIEWS_LOG) || { echo "check_views missed: $$line"; exit 1; }; \
	done < $(BAD_VIEWS_CASE)/expected.txt
	@echo "check_views refused the bad case as expected"
