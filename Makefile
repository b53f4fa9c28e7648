# ============================================================================
# Makefile  Ektara-EC tests, flow and sign-off entry points
# ============================================================================

PYTHON         ?= python3
SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/ektara_ec.toml
SIGNOFF_JOBS   ?= 8

include flow/flow.mk
include tests/cases/sdc/check.mk
include scripts/checks.mk

.PHONY: ci model-test cases cases-check unit-tests bench bench-lanes2 bench-lanes4 mutants early signoff-lock

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: signoff-lock model-test cases-check check-sdc check-sdc-bad bench bench-lanes2 bench-lanes4 \
    place check-layout check-layout-negative early layout-picture timing-report

# ----------------------------------------------------------------------------
# Reference model and cases
# ----------------------------------------------------------------------------
model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_model.py'

cases:
	$(PYTHON) model/gen_cases.py

# The committed cases must equal what the model writes now.
cases-check:
	rm -rf build/cases_check
	$(PYTHON) model/gen_cases.py --out build/cases_check
	for case in $$(ls build/cases_check); do \
	  diff -r -q build/cases_check/$$case tests/cases/$$case || exit 1; \
	done
	@echo "cases-check: committed cases match the model"

# ----------------------------------------------------------------------------
# Unit tests and the bench
# ----------------------------------------------------------------------------
unit-tests:
	$(PYTHON) tests/units/fft/run_fft_test.py
	$(PYTHON) tests/units/front_end/run_tests.py
	$(MAKE) -C tests/units/kernel test
	$(MAKE) -C tests/units/top

signoff-lock:
	$(SIGNOFF) validate signoff/ektara_ec.limits.toml
	$(SIGNOFF) validate $(SIGNOFF_CONFIG)

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(SIGNOFF_JOBS)

bench-lanes2:
	bash tb/run_lanes.sh 2

bench-lanes4:
	bash tb/run_lanes.sh 4

# ----------------------------------------------------------------------------
# Sign-off on the placed design
# ----------------------------------------------------------------------------
early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(call stage_def,detail_place) --out build/signoff/early -j $(SIGNOFF_JOBS)
