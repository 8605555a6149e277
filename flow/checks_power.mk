.PHONY: check-power test-check-power

# POWER STATES
# The final stage writes its SPEF beside the database. Without one, a routed database is
# extracted and a placed one gets estimated parasitics.
POWER_ODB ?= $(FLOW_RESULTS)/6_final.odb
SPEF ?= $(wildcard $(POWER_ODB:.odb=.spef))
POWER_WORK = $(CURDIR)/build/power/$(FLOW_VARIANT)

check-power:
	$(PYTHON) scripts/power_states.py --odb $(POWER_ODB) $(if $(SPEF),--spef $(SPEF)) --work $(POWER_WORK)/states

# The kept case measures idle with the activity of the full-load run. The check must refuse it
# and name the idle share. It takes the netlist, parasitics and activity of the last check-power
# run on the same database where there is one, and simulates otherwise.
BAD_POWER_CASE = $(CURDIR)/tests/cases/power_states_bad
BAD_POWER_LOG = $(POWER_WORK)/power_states_bad.log
BAD_POWER_SOURCE = $(if $(wildcard $(POWER_WORK)/states/power_states.json),--reuse $(POWER_WORK)/states,$(if $(SPEF),--spef $(SPEF)))

test-check-power:
	@mkdir -p $(POWER_WORK)
	@if $(PYTHON) scripts/power_states.py --odb $(POWER_ODB) $(BAD_POWER_SOURCE) --case $(BAD_POWER_CASE) \
		--work $(POWER_WORK)/bad > $(BAD_POWER_LOG) 2>&1; then \
		cat $(BAD_POWER_LOG); echo "power_states passed the bad case"; exit 1; \
	fi
	@cat $(BAD_POWER_LOG)
	@while read -r line; do \
		grep -qF "FAIL: $$line" $(BAD_POWER_LOG) || { echo "power_states missed: $$line"; exit 1; }; \
	done < $(BAD_POWER_CASE)/expected.txt
	@echo "power_states refused the bad case as expected"
