# ============================================================================
# eqcheck.mk  equivalence of the final netlist to the RTL
# ============================================================================

EQCHECK_TOOL    := eqcheck
EQCHECK_THREADS ?= 8
EQCHECK_WALL    ?= 2400
# eqcheck refuses paths through symbolic links, and build is one
EQCHECK_DIR      = $(realpath $(FLOW_BUILD)/..)/eqcheck
FINAL_NETLIST   := $(FLOW_BUILD)/final/$(DESIGN).v

.PHONY: equivalence

# The proof has two steps, each a job of its own: the RTL reference against
# the synthesized netlist, guided by synthesis's inner stages, and that
# netlist against the routed one. Proved in one job, the FFT's products
# stayed undecided at 7,200 s, since the stages lead only to the synthesized
# netlist. Synthesis runs again with the stages; its netlist must equal the
# flow's, or the stages guide a different design.
define eqcheck_step
	FLOW_SETTINGS=$(FLOW_SETTINGS) EQCHECK_JOB=$(EQCHECK_DIR)/$(1).yaml EQCHECK_WALL=$(EQCHECK_WALL) \
	  EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_GOLDEN=$(2) EQCHECK_CANDIDATE=$(3) EQCHECK_HINTS=$(4) \
	  EQCHECK_REPORT=$(1).json EQCHECK_LOG=$(1).log tclsh tools/eqcheck_job.tcl
	cd $(EQCHECK_DIR) && timeout $$(( $(EQCHECK_WALL) + 600 )) $(EQCHECK_TOOL) --config $(1).yaml > $(1).out 2>&1; \
	  status=$$?; tail -3 $(1).out; \
	  if [ $$status -ne 0 ]; then echo "equivalence, $(1): $(EQCHECK_TOOL) ended with $$status, which is no pass" >&2; exit 1; fi
endef

equivalence: $(FINAL_NETLIST) $(SYNTH_NETLIST)
	@command -v $(EQCHECK_TOOL) > /dev/null || { echo "$(EQCHECK_TOOL) is not installed" >&2; exit 1; }
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in/stages
	FLOW_SETTINGS=$(FLOW_SETTINGS) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SDC_FILE) SYNTH_SDC_DIR=$(SDC_DIR) \
	  SYNTH_NETLIST=$(EQCHECK_DIR)/synth_stages.v SYNTH_REPORTS=$(EQCHECK_DIR)/synth EQCHECK_STAGES=$(EQCHECK_DIR)/in/stages \
	  timeout $(SYNTHESIS_TIMEOUT) $(SYNTHESIS_TOOL) tools/eqcheck_synth.tcl > $(EQCHECK_DIR)/synth.log 2>&1 \
	  || { tail -20 $(EQCHECK_DIR)/synth.log >&2; exit 1; }
	cmp -s $(EQCHECK_DIR)/synth_stages.v $(SYNTH_NETLIST) \
	  || { echo "equivalence: synthesis with stages gave another netlist than $(SYNTH_NETLIST)" >&2; exit 1; }
	FLOW_SETTINGS=$(FLOW_SETTINGS) tclsh tools/eqcheck_ref_libs.tcl > $(EQCHECK_DIR)/ref_libs.txt
	timeout 1800 $(SYNTHESIS_TOOL) ref --top $(DESIGN) $$(sed 's/^/--lib /' $(EQCHECK_DIR)/ref_libs.txt) \
	  --remove-port scan_out --findings $(EQCHECK_DIR)/ref_findings.txt -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/ref.log >&2; exit 1; }
	python3 tools/strip_ports.py $(SYNTH_NETLIST) $(EQCHECK_DIR)/in/synth.v scan_out
	python3 tools/strip_ports.py $(FINAL_NETLIST) $(EQCHECK_DIR)/in/final.v scan_out
	$(call eqcheck_step,rtl_synth,in/ref.v,in/synth.v,in/stages)
	$(call eqcheck_step,synth_final,in/synth.v,in/final.v,)

# The second step must find the difference once one logic cell of the
# routed netlist is changed: exit 1, or exit 2 with a verdict that names a
# differing register under a pairing that it guessed (registers are free).
.PHONY: equivalence-bad
equivalence-bad: equivalence
	python3 scripts/swap_cell.py $(EQCHECK_DIR)/in/final.v $(EQCHECK_DIR)/in/final_bad.v \
	  tests/cases/equivalence/cell_swap.txt
	FLOW_SETTINGS=$(FLOW_SETTINGS) EQCHECK_JOB=$(EQCHECK_DIR)/bad.yaml EQCHECK_WALL=$(EQCHECK_WALL) \
	  EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_GOLDEN=in/synth.v EQCHECK_CANDIDATE=in/final_bad.v EQCHECK_HINTS= \
	  EQCHECK_REPORT=bad.json EQCHECK_LOG=bad.log tclsh tools/eqcheck_job.tcl
	cd $(EQCHECK_DIR) && timeout $$(( $(EQCHECK_WALL) + 600 )) $(EQCHECK_TOOL) --config bad.yaml > bad.out 2>&1; \
	  status=$$?; tail -3 bad.out; \
	  if [ $$status -eq 2 ] && grep -q 'Verdict: INCONCLUSIVE (exit 2): difference-under-a-guessed-pairing .* differs' bad.out; then \
	    status=1; fi; \
	  if [ $$status -ne 1 ]; then echo "equivalence-bad: $(EQCHECK_TOOL) ended with $$status on a changed cell, without a difference" >&2; exit 1; fi; \
	  echo "equivalence-bad: the changed cell is found"
