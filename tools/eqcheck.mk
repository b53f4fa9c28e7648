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

# The first step alone needs no layout.
.PHONY: equivalence-synth
equivalence-synth: $(SYNTH_NETLIST)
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
	$(call eqcheck_step,rtl_synth,in/ref.v,in/synth.v,in/stages)

equivalence: equivalence-synth $(FINAL_NETLIST)
	python3 tools/strip_ports.py $(FINAL_NETLIST) $(EQCHECK_DIR)/in/final.v scan_out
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

# ----------------------------------------------------------------------------
# Bench mutant proved equivalent
# ----------------------------------------------------------------------------
# The copy of the twiddle unit with a sign-off mutant applied is proved equal
# to the frozen unit at the parameters of u_fft.u_path_b.u_twiddle_1. The
# copy is synthesized once, and the netlist is proved against the reference
# of the frozen unit and against that of the copy, registers paired, so the
# two references are equal register by register.
MUTANT_TOP        := ektara_fft_twiddle
MUTANT_PARAMETERS := EXPONENT_STEP=1 EXPONENT_MAX=961
MUTANT_FROZEN     := rtl/ektara_fft_twiddle.sv
MUTANT_SHARED     := rtl/ektara_twiddle_rom.sv
MUTANT_COPY       := tests/cases/equivalence/ektara_fft_twiddle_bit8.sv
MUTANT_WALL       ?= 900
# eqcheck refuses paths through symbolic links, and build may be one
MUTANT_DIR         = $(shell mkdir -p build && realpath build)/mutant_proof
MUTANT_BAD_DIR     = $(shell mkdir -p build && realpath build)/mutant_proof_bad

# $(call mutant_reference,DIR,SOURCE,NAME)
define mutant_reference
	timeout 600 $(SYNTHESIS_TOOL) ref --top $(MUTANT_TOP) $(addprefix -G ,$(MUTANT_PARAMETERS)) \
	  $$(FLOW_SETTINGS=$(FLOW_SETTINGS) tclsh tools/eqcheck_ref_libs.tcl | sed 's/^/--lib /') \
	  --findings $(1)/$(3)_findings.txt -o $(1)/in/$(3).v $(abspath $(2) $(MUTANT_SHARED)) \
	  > $(1)/$(3)_ref.log 2>&1 || { tail -20 $(1)/$(3)_ref.log >&2; exit 1; }
endef

# $(call mutant_netlist,DIR,SOURCE)
define mutant_netlist
	rm -rf $(1) && mkdir -p $(1)/in/stages
	FLOW_SETTINGS=$(FLOW_SETTINGS) UNIT_TOP=$(MUTANT_TOP) UNIT_PARAMETERS="$(MUTANT_PARAMETERS)" \
	  UNIT_RTL="$(abspath $(2) $(MUTANT_SHARED))" UNIT_STAGES=$(1)/in/stages UNIT_NETLIST=$(1)/in/candidate.v \
	  timeout $(SYNTHESIS_TIMEOUT) $(SYNTHESIS_TOOL) tools/eqcheck_unit.tcl > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log >&2; exit 1; }
	$(call mutant_reference,$(1),$(MUTANT_FROZEN),frozen)
	$(call mutant_reference,$(1),$(2),copy)
endef

# $(call mutant_job,DIR,NAME); the exit code of eqcheck is left in DIR/NAME.status
define mutant_job
	FLOW_SETTINGS=$(FLOW_SETTINGS) UNIT_JOB=$(1)/$(2).yaml UNIT_TOP=$(MUTANT_TOP) UNIT_GOLDEN=in/$(2).v \
	  UNIT_CANDIDATE=in/candidate.v UNIT_HINTS=in/stages UNIT_REPORT=$(2).json UNIT_LOG=$(2).log \
	  EQCHECK_WALL=$(MUTANT_WALL) EQCHECK_THREADS=$(EQCHECK_THREADS) tclsh tools/eqcheck_unit_job.tcl
	cd $(1) && timeout $$(( $(MUTANT_WALL) + 300 )) $(EQCHECK_TOOL) --config $(2).yaml > $(2).out 2>&1; \
	  echo $$? > $(2).status; echo "$(2): $$(grep -h 'Verdict:' $(2).out || echo 'no verdict')"
endef

.PHONY: mutant-proof mutant-proof-bad

mutant-proof:
	@command -v $(EQCHECK_TOOL) > /dev/null || { echo "$(EQCHECK_TOOL) is not installed" >&2; exit 1; }
	$(call mutant_netlist,$(MUTANT_DIR),$(MUTANT_COPY))
	$(call mutant_job,$(MUTANT_DIR),frozen)
	$(call mutant_job,$(MUTANT_DIR),copy)
	@for leg in frozen copy; do \
	  status=$$(cat $(MUTANT_DIR)/$$leg.status); \
	  if [ "$$status" != 0 ]; then echo "mutant-proof: $$leg leg ended with $$status, which is no pass" >&2; exit 1; fi; \
	done; \
	echo "mutant-proof: $(MUTANT_COPY) equals $(MUTANT_FROZEN) register by register"

# With bit 15 held in place of bit 8, above the rounding point, the frozen
# leg must find a difference (exit 1) while the copy leg still passes.
mutant-proof-bad:
	@command -v $(EQCHECK_TOOL) > /dev/null || { echo "$(EQCHECK_TOOL) is not installed" >&2; exit 1; }
	sed "s/| 33'sh100)/| 33'sh8000)/" $(MUTANT_COPY) > $(MUTANT_BAD_DIR).sv
	test "$$(diff $(MUTANT_COPY) $(MUTANT_BAD_DIR).sv | grep -c '^>')" = 1 \
	  || { echo "mutant-proof-bad: the bit 15 change does not apply to $(MUTANT_COPY)" >&2; exit 1; }
	$(call mutant_netlist,$(MUTANT_BAD_DIR),$(MUTANT_BAD_DIR).sv)
	$(call mutant_job,$(MUTANT_BAD_DIR),frozen)
	$(call mutant_job,$(MUTANT_BAD_DIR),copy)
	@frozen=$$(cat $(MUTANT_BAD_DIR)/frozen.status); copy=$$(cat $(MUTANT_BAD_DIR)/copy.status); \
	if [ "$$frozen" != 1 ] || [ "$$copy" != 0 ]; then \
	  echo "mutant-proof-bad: frozen leg ended with $$frozen (must be 1), copy leg with $$copy (must be 0)" >&2; exit 1; fi; \
	echo "mutant-proof-bad: the change above the rounding point is found"
