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

.PHONY: extra-drc ci model-test cases cases-check unit-tests bench bench-lanes2 bench-lanes4 mutants early signoff-lock \
        route-gate route-gate-bad signoff signoff-run own-checks

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: signoff-lock model-test cases-check check-sdc check-sdc-bad route-gate-bad idle-power-judge-bad bench bench-lanes2 bench-lanes4 \
    place check-layout check-layout-negative check-layout-gate-bad early layout-picture timing-report \
    route route-gate equivalence equivalence-bad unit-tests assertion-bad timeout-bad edge-bad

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
	expect_fail unlisted_clock_slew.log empty.rpt "clock pin u_tail.u_gate_capture.u_icg/CLK at 0.512 ns"; \
	expect_fail clock_count_unnamed.log empty.rpt "2 clock pins over the clock path's slew limit counted, but 1 named"; \
	$(PYTHON) scripts/route_gate.py $$cases/clean.log $$cases/empty.log $$cases/empty.rpt $$cases/pending_empty > build/route_gate_bad.txt \
	  || { cat build/route_gate_bad.txt; echo "route-gate failed the clean case"; exit 1; }; \
	echo "route-gate passed the clean case, as it must"; \
	$(PYTHON) scripts/route_gate.py $$cases/unlisted_clock_slew.log $$cases/empty.log $$cases/empty.rpt $$cases/pending_clock_slew \
	  > build/route_gate_bad.txt || { cat build/route_gate_bad.txt; echo "route-gate failed a listed clock pin"; exit 1; }; \
	echo "route-gate passed the clock pin that pending lists, as it must"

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

signoff: route gds
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory mask-edge || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Zero write in an allocation cycle
# ----------------------------------------------------------------------------
# A changed copy of the tone sequencer writes a tone's zero bits in its fetch
# cycle, to the entry that the window allocates in that cycle. The bench run
# of kernel_mask must report the window's zero_apart_from_allocation there,
# and the same run on the real RTL must pass without it.
ASSERTION_BAD    := build/assertion_bad
ASSERTION_BAD_RTL = $(patsubst rtl/%,$(ASSERTION_BAD)/rtl/%,$(RTL_FILES))
kernel_mask_run   = $(call run_simulation,$(1),ektara_tb,$(2),+test=kernel_mask)

.PHONY: assertion-bad mask-edge
assertion-bad:
	@rm -rf $(ASSERTION_BAD) && mkdir -p $(ASSERTION_BAD)/rtl
	@cp $(RTL_FILES) $(ASSERTION_BAD)/rtl/
	@sed -e 's/assign zero_write = stage_valid\[4\];/assign zero_write = fetch_take;/' \
	  -e 's/assign zero_tag   = stage_tag\[4\];/assign zero_tag   = window_tail_tag;/' \
	  rtl/ektara_tone_sequencer.sv > $(ASSERTION_BAD)/rtl/ektara_tone_sequencer.sv
	@test "$$(diff rtl/ektara_tone_sequencer.sv $(ASSERTION_BAD)/rtl/ektara_tone_sequencer.sv | grep -c '^>')" = 2 \
	  || { echo "assertion-bad: the change does not apply to ektara_tone_sequencer.sv" >&2; exit 1; }

	@$(call file_list,$(ASSERTION_BAD)/good.f,$(KIT_CELLS) $(KIT_MACROS) $(RTL_FILES) tb/ektara_tb.sv)
	@$(call kernel_mask_run,$(ASSERTION_BAD)/good.f,$(ASSERTION_BAD)/good.log)
	@tail -1 $(ASSERTION_BAD)/good.log | grep -q '^simulation exit 0 ' && grep -q '^BENCH PASS' $(ASSERTION_BAD)/good.log \
	  && ! grep -q 'u_window\.zero_apart_from_allocation' $(ASSERTION_BAD)/good.log \
	  || { tail -5 $(ASSERTION_BAD)/good.log; echo "assertion-bad: the run on the real RTL does not pass cleanly" >&2; exit 1; }
	@echo "assertion-bad: kernel_mask on the real RTL passes, zero_apart_from_allocation silent"

	@$(call file_list,$(ASSERTION_BAD)/bad.f,$(KIT_CELLS) $(KIT_MACROS) $(ASSERTION_BAD_RTL) tb/ektara_tb.sv)
	@$(call kernel_mask_run,$(ASSERTION_BAD)/bad.f,$(ASSERTION_BAD)/bad.log)
	@count=$$(grep -c 'u_window\.zero_apart_from_allocation' $(ASSERTION_BAD)/bad.log); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(ASSERTION_BAD)/bad.log | tail -1 | cut -c1-60); \
	  if [ "$$count" -eq 0 ]; then tail -5 $(ASSERTION_BAD)/bad.log; \
	    echo "assertion-bad: zero_apart_from_allocation never fired on the changed copy" >&2; exit 1; fi; \
	  echo "assertion-bad: zero_apart_from_allocation fired $$count times on the changed copy ($${verdict:-no bench verdict})"

# ----------------------------------------------------------------------------
# Time-out held by a waiting beat
# ----------------------------------------------------------------------------
# Two changed copies of the tone sequencer must make the bench run of
# pass_timeout hang, and the same run on the real RTL must pass. In the first
# the time-out restarts whenever the transmit-tone port holds a beat, which
# stops line 2's pass with tone 496 waiting behind a full window. In the
# second no early end comes while a received tone of the pass line waits at
# its port, which stops line 3's pass with received tone 500 waiting.
TIMEOUT_BAD      := build/timeout_bad
pass_timeout_run  = $(call run_simulation,$(1),ektara_tb,$(2),+test=pass_timeout)
TIMEOUT_CHANGE_1 := s/if (pass_start || pass_tone_seen) begin/if (pass_start || pass_tone_seen || tx_full) begin/
TIMEOUT_CHANGE_2 := s/\(assign early_end *= pass_active && enable && !(rx_full && rx_pass_line)\)/\1 \&\& !(rx_held \&\& held_pass_line)/

# $(call timeout_bad_leg,NAME,SED); the run on a copy with one change must fail
define timeout_bad_leg
rm -rf $(TIMEOUT_BAD)/$(1) && mkdir -p $(TIMEOUT_BAD)/$(1)/rtl; \
cp $(RTL_FILES) $(TIMEOUT_BAD)/$(1)/rtl/; \
sed -e '$(2)' rtl/ektara_tone_sequencer.sv > $(TIMEOUT_BAD)/$(1)/rtl/ektara_tone_sequencer.sv; \
test "$$(diff rtl/ektara_tone_sequencer.sv $(TIMEOUT_BAD)/$(1)/rtl/ektara_tone_sequencer.sv | grep -c '^>')" = 1 \
  || { echo "timeout-bad: change $(1) does not apply to ektara_tone_sequencer.sv" >&2; exit 1; }; \
$(call file_list,$(TIMEOUT_BAD)/$(1)/files.f,$(KIT_CELLS) $(KIT_MACROS) $(patsubst rtl/%,$(TIMEOUT_BAD)/$(1)/rtl/%,$(RTL_FILES)) tb/ektara_tb.sv); \
$(call pass_timeout_run,$(TIMEOUT_BAD)/$(1)/files.f,$(TIMEOUT_BAD)/$(1)/run.log); \
grep -q '^BENCH FAIL' $(TIMEOUT_BAD)/$(1)/run.log && ! grep -q '^BENCH PASS' $(TIMEOUT_BAD)/$(1)/run.log \
  || { tail -5 $(TIMEOUT_BAD)/$(1)/run.log; echo "timeout-bad: pass_timeout does not fail with change $(1)" >&2; exit 1; }; \
echo "timeout-bad: pass_timeout fails with change $(1) ($$(grep '^BENCH FAIL' $(TIMEOUT_BAD)/$(1)/run.log | cut -c1-100))"
endef

.PHONY: timeout-bad
timeout-bad:
	@$(call file_list,$(TIMEOUT_BAD)/good/files.f,$(KIT_CELLS) $(KIT_MACROS) $(RTL_FILES) tb/ektara_tb.sv)
	@$(call pass_timeout_run,$(TIMEOUT_BAD)/good/files.f,$(TIMEOUT_BAD)/good/run.log)
	@tail -1 $(TIMEOUT_BAD)/good/run.log | grep -q '^simulation exit 0 ' && grep -q '^BENCH PASS' $(TIMEOUT_BAD)/good/run.log \
	  || { tail -5 $(TIMEOUT_BAD)/good/run.log; echo "timeout-bad: pass_timeout fails on the real RTL" >&2; exit 1; }
	@echo "timeout-bad: pass_timeout passes on the real RTL"
	@$(call timeout_bad_leg,1,$(TIMEOUT_CHANGE_1))
	@$(call timeout_bad_leg,2,$(TIMEOUT_CHANGE_2))

# ----------------------------------------------------------------------------
# Received tone held across the time-out's end
# ----------------------------------------------------------------------------
# In a changed copy of the tone sequencer a received tone held in its port
# register never ends another line's pass. The bench run of timeout_edge
# must then hang with line 2's pass open, and pass on the real RTL.
EDGE_BAD      := build/edge_bad
EDGE_BAD_RTL   = $(patsubst rtl/%,$(EDGE_BAD)/rtl/%,$(RTL_FILES))
EDGE_CHANGE   := s/\(assign rx_blocks_pass = rx_full && !rx_pass_line && \)!rx_foreign_taken/\11'b0/
timeout_edge_run = $(call run_simulation,$(1),ektara_tb,$(2),+test=timeout_edge)

.PHONY: edge-bad
edge-bad:
	@$(call file_list,$(EDGE_BAD)/good.f,$(KIT_CELLS) $(KIT_MACROS) $(RTL_FILES) tb/ektara_tb.sv)
	@$(call timeout_edge_run,$(EDGE_BAD)/good.f,$(EDGE_BAD)/good.log)
	@tail -1 $(EDGE_BAD)/good.log | grep -q '^simulation exit 0 ' && grep -q '^BENCH PASS' $(EDGE_BAD)/good.log \
	  || { tail -5 $(EDGE_BAD)/good.log; echo "edge-bad: timeout_edge fails on the real RTL" >&2; exit 1; }
	@echo "edge-bad: timeout_edge passes on the real RTL"

	@rm -rf $(EDGE_BAD)/rtl && mkdir -p $(EDGE_BAD)/rtl
	@cp $(RTL_FILES) $(EDGE_BAD)/rtl/
	@sed -e "$(EDGE_CHANGE)" rtl/ektara_tone_sequencer.sv > $(EDGE_BAD)/rtl/ektara_tone_sequencer.sv
	@test "$$(diff rtl/ektara_tone_sequencer.sv $(EDGE_BAD)/rtl/ektara_tone_sequencer.sv | grep -c '^>')" = 1 \
	  || { echo "edge-bad: the change does not apply to ektara_tone_sequencer.sv" >&2; exit 1; }
	@$(call file_list,$(EDGE_BAD)/bad.f,$(KIT_CELLS) $(KIT_MACROS) $(EDGE_BAD_RTL) tb/ektara_tb.sv)
	@$(call timeout_edge_run,$(EDGE_BAD)/bad.f,$(EDGE_BAD)/bad.log)
	@grep -q '^BENCH FAIL' $(EDGE_BAD)/bad.log && ! grep -q '^BENCH PASS' $(EDGE_BAD)/bad.log \
	  || { tail -5 $(EDGE_BAD)/bad.log; echo "edge-bad: timeout_edge does not fail on the changed copy" >&2; exit 1; }
	@echo "edge-bad: timeout_edge fails on the changed copy ($$(grep '^BENCH FAIL' $(EDGE_BAD)/bad.log | cut -c1-100))"

# ----------------------------------------------------------------------------
# Settings written at a line's first beat
# ----------------------------------------------------------------------------
# The case mask_edge writes the settings one cycle after a line's first beat
# and expects them to apply from the next line only. The block takes them
# at its line start, later than that beat, so the run fails; it runs here,
# outside the sign-off bench, and signoff/pending lists it.
MASK_EDGE_RUN := build/mask_edge

mask-edge:
	@$(call file_list,$(MASK_EDGE_RUN)/files.f,$(KIT_CELLS) $(KIT_MACROS) $(RTL_FILES) tb/ektara_tb.sv)
	@$(call run_simulation,$(MASK_EDGE_RUN)/files.f,ektara_tb,$(MASK_EDGE_RUN)/mask_edge.log,+test=mask_edge)
	@grep -E "BENCH (PASS|FAIL)" $(MASK_EDGE_RUN)/mask_edge.log | tail -1
	@tail -1 $(MASK_EDGE_RUN)/mask_edge.log | grep -q '^simulation exit 0 ' && grep -q '^BENCH PASS' $(MASK_EDGE_RUN)/mask_edge.log \
	  || { echo "mask-edge: the run fails (signoff/pending)"; exit 1; }
