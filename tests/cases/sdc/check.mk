# ============================================================================
# check.mk  long-life SDC check and its deliberate bad inputs
# ============================================================================
# Include from the top Makefile, or run from the project root:
#   make -f tests/cases/sdc/check.mk check-sdc check-sdc-bad

PYTHON    ?= python3
SIGNOFF_CONFIG := signoff/ektara_ec.toml
SDC_CASES := tests/cases/sdc

.PHONY: check-sdc check-sdc-bad

check-sdc:
	$(PYTHON) scripts/check_sdc.py $(SIGNOFF_CONFIG)

# Each bad input must fail, and for its own reason.
check-sdc-bad:
	@set -e; \
	expect() { \
	  if output=$$($(PYTHON) scripts/check_sdc.py $(SDC_CASES)/$$1); then \
	    echo "$$1 passed, but must fail"; exit 1; \
	  fi; \
	  echo "$$output" | grep '^FAIL'; \
	  echo "$$output" | grep -q -- "$$2" || { echo "$$1 failed without: $$2"; exit 1; }; \
	  echo "expected failure: $$1"; \
	}; \
	expect stock_setup.sdc     "late cell_delay derate is 1.05, not 1.09"; \
	expect stock_setup.sdc     "clock-path max transition is None"; \
	expect low_uncertainty.sdc "setup uncertainty 0.4 is below 3%"; \
	expect low_uncertainty.sdc "hold uncertainty 0.03 is below"; \
	expect pair_uncertainty.sdc "setup uncertainty 0.1 to clock:clk"; \
	expect macro_derate.sdc    "RM_IHPSG13_1P_512x64_c2_bm_bist"; \
	expect macro_derate.sdc    "clock-path max transition is 0.6"; \
	expect unknown_command.sdc "invalid command name"
