# Lafayette-CDR build and sign-off

SHELL := /bin/bash
CONFIG := signoff/lafayette_cdr.toml
PYTHON ?= python3

.PHONY: all test bench mutants early cases signoff clean

all: place

# VERIFICATION
cases:
	$(PYTHON) model/generate_cases.py

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff_bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_mutants

# CONTINUOUS INTEGRATION
test: mutants check-startup test-check-startup ci-place early check-floorplan test-check-floorplan test-check-place

early: ci-place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out build/signoff_early

include flow/flow.mk
include flow/checks.mk

# SIGN-OFF
signoff: gds
	$(MAKE) --no-print-directory check-startup check-scan-shift check-floorplan CHECK_FLOORPLAN_ODB=$(FLOW_RESULTS)/6_final.odb
	signoff run $(CONFIG) --out build/signoff_full

clean:
	rm -rf build/flow build/signoff_*
