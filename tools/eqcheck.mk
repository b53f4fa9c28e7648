# ============================================================================
# eqcheck.mk  equivalence of the final netlist to the RTL
# ============================================================================

EQCHECK_TOOL    := eqcheck
EQCHECK_THREADS ?= 12
EQCHECK_WALL    ?= 7200
# eqcheck refuses paths through symbolic links, and build is one
EQCHECK_DIR      = $(realpath $(FLOW_BUILD)/..)/eqcheck
FINAL_NETLIST   := $(FLOW_BUILD)/final/$(DESIGN).v

.PHONY: equivalence

# Synthesis runs again with inner stages as hints. Its netlist must equal
# the flow's, or the hints guide a different design.
equivalence: $(FINAL_NETLIST) $(SYNTH_NETLIST)
	@command -v $(EQCHECK_TOOL) > /dev/null || { echo "$(EQCHECK_TOOL) is not installed" >&2; exit 1; }
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in/stages
	FLOW_SETTINGS=$(FLOW_SETTINGS) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SDC_FILE) SYNTH_SDC_DIR=$(SDC_DIR) \
	  SYNTH_NETLIST=$(EQCHECK_DIR)/in/synth.v SYNTH_REPORTS=$(EQCHECK_DIR)/synth EQCHECK_STAGES=$(EQCHECK_DIR)/in/stages \
	  timeout $(SYNTHESIS_TIMEOUT) $(SYNTHESIS_TOOL) tools/eqcheck_synth.tcl > $(EQCHECK_DIR)/synth.log 2>&1 \
	  || { tail -20 $(EQCHECK_DIR)/synth.log >&2; exit 1; }
	cmp -s $(EQCHECK_DIR)/in/synth.v $(SYNTH_NETLIST) \
	  || { echo "equivalence: synthesis with stages gave another netlist than $(SYNTH_NETLIST)" >&2; exit 1; }
	FLOW_SETTINGS=$(FLOW_SETTINGS) tclsh tools/eqcheck_ref_libs.tcl > $(EQCHECK_DIR)/ref_libs.txt
	timeout 1800 $(SYNTHESIS_TOOL) ref --top $(DESIGN) $$(sed 's/^/--lib /' $(EQCHECK_DIR)/ref_libs.txt) \
	  --remove-port scan_out --findings $(EQCHECK_DIR)/ref_findings.txt -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/ref.log >&2; exit 1; }
	python3 tools/strip_ports.py $(FINAL_NETLIST) $(EQCHECK_DIR)/in/final.v scan_out
	FLOW_SETTINGS=$(FLOW_SETTINGS) EQCHECK_JOB=$(EQCHECK_DIR)/job.yaml EQCHECK_WALL=$(EQCHECK_WALL) \
	  EQCHECK_THREADS=$(EQCHECK_THREADS) tclsh tools/eqcheck_job.tcl
	cd $(EQCHECK_DIR) && timeout $$(( $(EQCHECK_WALL) + 600 )) $(EQCHECK_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -15 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: $(EQCHECK_TOOL) ended with $$status, which is no pass" >&2; exit 1; fi
