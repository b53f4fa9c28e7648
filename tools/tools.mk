# ============================================================================
# tools.mk  synthesis and layout tool invocations
# ============================================================================

SYNTHESIS_TOOL    := gatesyn
LAYOUT_TOOL       := laypnr
SYNTHESIS_VERSION := $(shell $(SYNTHESIS_TOOL) --version 2>/dev/null)
LAYOUT_VERSION    := $(shell $(LAYOUT_TOOL) --version 2>/dev/null)

SYNTHESIS_SCRIPT  := tools/synth.tcl
SYNTHESIS_TIMEOUT ?= 1800
LAYOUT_THREADS    ?= 8
LAYOUT_TIMEOUT    ?= 5400
LAYOUT_HOOKS      := tools/layout_hooks.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call run_synthesis,NETLIST,REPORT_FOLDER,LOG); one shell line, timed
define run_synthesis
test -n "$(SYNTHESIS_VERSION)" || { echo "$(SYNTHESIS_TOOL) is not installed" >&2; exit 1; }; \
start=$$(date +%s); \
FLOW_SETTINGS=$(FLOW_SETTINGS) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SDC_FILE) SYNTH_SDC_DIR=$(SDC_DIR) \
  SYNTH_NETLIST=$(1).part SYNTH_REPORTS=$(2) \
  timeout $(SYNTHESIS_TIMEOUT) $(SYNTHESIS_TOOL) $(SYNTHESIS_SCRIPT) > $(3) 2>&1 \
  || { tail -20 $(3) >&2; exit 1; }; \
mv $(1).part $(1); \
echo "synthesis: $$(( $$(date +%s) - start )) s" | tee $(2)/runtime.txt
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call run_layout,SCRIPT,INPUT_FOLDER,OUTPUT_FOLDER); one shell line, timed
define run_layout
test -n "$(LAYOUT_VERSION)" || { echo "$(LAYOUT_TOOL) is not installed" >&2; exit 1; }; \
mkdir -p $(3); \
start=$$(date +%s); \
FLOW_SETTINGS=$(FLOW_SETTINGS) FLOW_SDC=$(SDC_FILE) FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_IN=$(2) FLOW_OUT=$(3) \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  timeout $(LAYOUT_TIMEOUT) $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(LAYOUT_THREADS) \
  -log $(3)/stage.log $(1) > /dev/null 2>&1 \
  || { grep -v '^\[INFO ODB' $(3)/stage.log | tail -20 >&2; exit 1; }; \
echo "layout: $(notdir $(3)) $$(( $$(date +%s) - start )) s" | tee $(3)/runtime.txt
endef

include tools/eqcheck.mk
