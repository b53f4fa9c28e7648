# ============================================================================
# Makefile  Ektara-EC tests, flow and sign-off entry points
# ============================================================================

PYTHON         ?= python3
SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/ektara_ec.toml
SIGNOFF_JOBS   ?= 8

include flow/flow.mk
include flow/views.mk
include tests/cases/sdc/check.mk
include scripts/checks.mk
include eco/rev1/rev1.mk

.PHONY: extra-drc ci model-test cases cases-check unit-tests bench bench-lanes2 bench-lanes4 mutants early signoff-lock \
        route-gate route-gate-bad signoff signoff-run own-checks

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: signoff-lock model-test cases-check check-sdc check-sdc-bad route-gate-bad idle-power-judge-bad bench bench-lanes2 bench-lanes4 \
    place check-layout check-layout-negative check-layout-gate-bad early layout-picture timing-report \
    route route-gate equivalence equivalence-bad mutant-proof mutant-proof-bad rev1-cases-check rev1-bench \
    rev1-equivalence-synth rev1-units rev1-assertion-bad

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
	$(MAKE) -C tests/units/formal
	$(MAKE) mutant-proof mutant-proof-bad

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

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------
ROUTE_GATE_CASES := tests/cases/route_gate

# Router DRC, unrouted nets and slack on sign-off's extraction; a miss fails
# unless signoff/pending lists it.
route-gate: $(call stage_db,timing)
	$(PYTHON) scripts/route_gate.py $(FLOW_BUILD)/timing/stage.log $(FLOW_BUILD)/final/stage.log \
	  $(FLOW_BUILD)/final/drc_final.rpt signoff/pending

# Each bad input must fail with its reason, and the clean one must pass.
route-gate-bad:
	@set -e; cases=$(ROUTE_GATE_CASES); \
	expect_fail() { \
	  if $(PYTHON) scripts/route_gate.py $$cases/$$1 $$cases/empty.log $$cases/$$2 $$cases/pending_empty > build/route_gate_bad.txt; then \
	    cat build/route_gate_bad.txt; echo "route-gate passed $$1 with $$2, but must fail"; exit 1; \
	  fi; \
	  grep -q "^ROUTEGATE FAIL .*$$3" build/route_gate_bad.txt \
	    || { cat build/route_gate_bad.txt; echo "route-gate failed $$1 for another reason"; exit 1; }; \
	  echo "route-gate failed $$1 with $$2, as it must"; \
	}; \
	mkdir -p build; \
	expect_fail unlisted_setup.log empty.rpt "setup, func slack"; \
	expect_fail unrouted.log empty.rpt "unrouted nets"; \
	expect_fail no_figures.log empty.rpt "expected one final slack line"; \
	expect_fail clean.log one_violation.rpt "router DRC violations"; \
	$(PYTHON) scripts/route_gate.py $$cases/clean.log $$cases/empty.log $$cases/empty.rpt $$cases/pending_empty > build/route_gate_bad.txt \
	  || { cat build/route_gate_bad.txt; echo "route-gate failed the clean case"; exit 1; }; \
	echo "route-gate passed the clean case, as it must"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The whole sign-off of the routed layout in both modes, then the project's
# own checks. Every check runs; the target fails if any of them fails.
SIGNOFF_OUT ?= build/signoff/full
OWN_CHECKS  := check-layout clock-report trunk-report check-sdc route-gate \
               scan-shift-final reset-x-final idle-power-final idle-gates views-wrapper

signoff-run: route gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The kit's extra DRC rules, which sign-off leaves out above 10,000 cells.
# Each run takes about 90 minutes and 20 GB at 4 cores: never beside a
# whole sign-off.
EXTRA_DRC_JOBS ?= 4

extra-drc: gds
	$(SIGNOFF) run signoff/ektara_ec_extra_drc.toml --only drc --out build/signoff/extra_drc -j $(EXTRA_DRC_JOBS)

own-checks: route gds
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== own check: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

# Release 1.1 first, then revision 1's ECO on its final layout.
signoff: route gds
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory rev1-signoff || status=1; \
	exit $$status
