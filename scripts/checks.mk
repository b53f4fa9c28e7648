# ============================================================================
# checks.mk  scan shift, reset X, idle power and idle gate checks
# ============================================================================
# Included from the Makefile after flow/flow.mk, whose stage names it uses.

include tools/sim.mk

PYTHON       ?= python3
CHECKS_BUILD ?= build/checks
KIT_REF       = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELLS     = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_MACROS    = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CHECK_RTL    ?= $(RTL_FILES)

.PHONY: scan-shift scan-shift-final scan-shift-bad reset-x reset-x-placed reset-x-final reset-x-bad \
        idle-power idle-power-bad idle-power-judge-bad idle-power-final idle-gates

# $(call file_list,LIST,FILES); one file a line
file_list = mkdir -p $(dir $(1)) && printf '%s\n' $(abspath $(2)) > $(1)

# ----------------------------------------------------------------------------
# Placed netlist
# ----------------------------------------------------------------------------
PLACED_NETLIST := $(CHECKS_BUILD)/placed/$(DESIGN).v

$(PLACED_NETLIST): $(call stage_db,detail_place) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	FLOW_SETTINGS=$(FLOW_SETTINGS) NETLIST_DEF=$(call stage_def,detail_place) NETLIST_OUT=$@ \
	  timeout 600 $(OPENROAD) -exit -no_init -no_splash -threads 4 scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { tail -20 $(@D)/write_netlist.log; exit 1; }

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# Every flop of the netlist must sit in one of the chains, so the count that
# the bench expects is that of all flops, scan twins or not.
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_CASES   := tests/cases/scan_shift
count_flops   = grep -cE '^\s*sg13g2_s?df\w+\s' $(1)

# $(call scan_flush,NETLIST,RUN_FOLDER); leaves RUN_FOLDER/scan_shift.log
define scan_flush
$(call file_list,$(2)/files.f,$(KIT_CELLS) $(KIT_MACROS) $(1) scripts/scan_shift_tb.sv); \
flops=$$($(call count_flops,$(1))); \
echo "scan-shift: $(1), $$flops flops"; \
$(call run_simulation,$(2)/files.f,scan_shift_tb,$(2)/scan_shift.log,+scan_flops=$$flops)
endef

scan-shift: $(SCAN_NETLIST)
	@$(call scan_flush,$(SCAN_NETLIST),$(CHECKS_BUILD)/scan_shift)
	@$(PYTHON) scripts/sim_verdict.py $(CHECKS_BUILD)/scan_shift/scan_shift.log SCAN
	@grep '^SCAN PASS' $(CHECKS_BUILD)/scan_shift/scan_shift.log

FINAL_NETLIST ?= $(FLOW_BUILD)/final/$(DESIGN).v

scan-shift-final:
	@test -s $(FINAL_NETLIST) || { echo "scan-shift: no final netlist $(FINAL_NETLIST)"; exit 1; }
	@$(call scan_flush,$(FINAL_NETLIST),$(CHECKS_BUILD)/scan_shift_final)
	@$(PYTHON) scripts/sim_verdict.py $(CHECKS_BUILD)/scan_shift_final/scan_shift.log SCAN
	@grep '^SCAN PASS' $(CHECKS_BUILD)/scan_shift_final/scan_shift.log

# Each bad netlist is derived from the good one and must fail for its reason.
scan-shift-bad: $(SCAN_NETLIST)
	@set -e; \
	expect() { \
	  $(PYTHON) scripts/cut_scan_link.py $(SCAN_NETLIST) $(SCAN_CASES)/$$1.txt $(CHECKS_BUILD)/scan_bad/$$1/$(DESIGN).v; \
	  $(call scan_flush,$(CHECKS_BUILD)/scan_bad/$$1/$(DESIGN).v,$(CHECKS_BUILD)/scan_bad/$$1); \
	  $(PYTHON) scripts/sim_verdict.py $(CHECKS_BUILD)/scan_bad/$$1/scan_shift.log SCAN --expect-fail \
	    --reason "$$2"; \
	}; \
	mkdir -p $(CHECKS_BUILD)/scan_bad/cut_link $(CHECKS_BUILD)/scan_bad/skip_link; \
	expect cut_link  "pattern never reaches"; \
	expect skip_link "differ from the"

# ----------------------------------------------------------------------------
# Reset from X
# ----------------------------------------------------------------------------
RESET_CASES    := tests/cases/reset_x
RESET_NETLIST  ?= $(SYNTH_NETLIST)

# $(call reset_run,SOURCES,RUN_FOLDER); leaves RUN_FOLDER/reset_x.log
define reset_run
$(call file_list,$(2)/files.f,$(KIT_CELLS) $(KIT_MACROS) $(1) scripts/reset_x_tb.sv); \
echo "reset-x: $(2)"; \
$(call run_simulation,$(2)/files.f,reset_x_tb,$(2)/reset_x.log,)
endef

# Both runs go ahead, so that each shows its misses, before the verdict.
reset-x: $(SYNTH_NETLIST)
	@$(call reset_run,$(CHECK_RTL),$(CHECKS_BUILD)/reset_x/rtl)
	@$(call reset_run,$(RESET_NETLIST),$(CHECKS_BUILD)/reset_x/netlist)
	@status=0; \
	for run in rtl netlist; do \
	  echo "reset-x: $$run"; \
	  $(PYTHON) scripts/sim_verdict.py $(CHECKS_BUILD)/reset_x/$$run/reset_x.log RESETX || status=1; \
	done; \
	exit $$status

reset-x-placed: $(PLACED_NETLIST)
	@$(call reset_run,$(PLACED_NETLIST),$(CHECKS_BUILD)/reset_x/placed)
	@$(PYTHON) scripts/sim_verdict.py $(CHECKS_BUILD)/reset_x/placed/reset_x.log RESETX

reset-x-final:
	@test -s $(FINAL_NETLIST) || { echo "reset-x: no final netlist $(FINAL_NETLIST)"; exit 1; }
	@$(call reset_run,$(FINAL_NETLIST),$(CHECKS_BUILD)/reset_x/final)
	@$(PYTHON) scripts/sim_verdict.py $(CHECKS_BUILD)/reset_x/final/reset_x.log RESETX

# The patched copy of the RTL must leave out_tone_valid unknown after the sweep.
reset-x-bad:
	@rm -rf $(CHECKS_BUILD)/reset_bad && mkdir -p $(CHECKS_BUILD)/reset_bad
	@cp -r rtl $(CHECKS_BUILD)/reset_bad/
	@patch -s -p1 -d $(CHECKS_BUILD)/reset_bad < $(RESET_CASES)/remove_count_reset.patch
	@$(call reset_run,$(addprefix $(CHECKS_BUILD)/reset_bad/,$(CHECK_RTL)),$(CHECKS_BUILD)/reset_bad)
	@$(PYTHON) scripts/sim_verdict.py $(CHECKS_BUILD)/reset_bad/reset_x.log RESETX --expect-fail \
	  --reason "out_tone_valid unknown in 65 cycles after the sweep"

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------
# The workload runs on the routed netlist once whole, for its verdict and
# its windows, then once for the activity of each window: load (full load),
# idle (zero symbols on every frozen line) and quiet (no traffic). Power is
# taken on the extracted parasitics of the routed DEF, so a placed DEF,
# which has no wires to extract, can't pass.
POWER_DEF     ?= $(call stage_def,final)
POWER_NETLIST ?= $(FINAL_NETLIST)
POWER_BUILD   ?= $(CHECKS_BUILD)/idle_power_final
POWER_SPEF    ?= $(POWER_BUILD)/extract/$(patsubst /%,%,$(POWER_DEF:.def=.spef))
POWER_CASES   := tests/cases/idle_power
POWER_RUN     := +test=workload +period_ns=7.8125
POWER_WINDOWS := load idle quiet
POWER_CORNERS := typical slow

# The quiet run simulates the whole workload, 1.2 ms, with activity on. It
# took 2,394 s on the routed netlist of 1ffcb0f, beside other jobs.
idle-power idle-power-bad: ACTIVITY_TIMEOUT := 5400

# $(call workload_windows,NETLIST,RUN_FOLDER); leaves RUN_FOLDER/windows.txt
define workload_windows
$(call file_list,$(2)/files.f,$(KIT_CELLS) $(KIT_MACROS) $(1) tb/ektara_tb.sv); \
echo "idle-power: workload on $(1)"; \
$(call run_simulation,$(2)/files.f,ektara_tb,$(2)/workload.log,$(POWER_RUN)); \
$(PYTHON) scripts/idle_power.py windows $(2)/workload.log > $(2)/windows.txt.part \
  && mv $(2)/windows.txt.part $(2)/windows.txt
endef

# $(call window_power,NETLIST,RUN_FOLDER,WINDOWS); leaves RUN_FOLDER/power.rpt.
# The three windows simulate side by side, so the runs take 12 threads. The
# two corners then take their power side by side, 4 threads each, every
# window in turn on the same activity files.
define window_power
$(call file_list,$(2)/files.f,$(KIT_CELLS) $(KIT_MACROS) $(1) tb/ektara_tb.sv); \
rm -f $(2)/power.rpt $(2)/power_*.log; \
while read window from to; do \
  echo "idle-power: $$window window, $$from to $$to ps, on $(1)"; \
  ( $(call run_activity,$(2)/files.f,ektara_tb,$(2)/$$window.log,$(2)/$$window.saif,ektara_tb.dut,$$from,$$to,$(POWER_RUN)) ) & \
done < $(3); \
wait; \
for window in $(POWER_WINDOWS); do \
  grep -Eq '^simulation exit [01] ' $(2)/$$window.log \
    || { echo "idle-power: $$window run did not end at its window"; tail -5 $(2)/$$window.log; exit 1; }; \
  $(PYTHON) scripts/idle_power.py saif $(2)/$$window.saif $$(grep "^$$window " $(3)) || exit 1; \
done; \
sessions=""; \
for corner in $(POWER_CORNERS); do \
  ( for window in $(POWER_WINDOWS); do \
      log=$(2)/power_$${window}_$$corner.log; \
      FLOW_SETTINGS=$(FLOW_SETTINGS) FLOW_SDC=$(SDC_FILE) POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) \
        POWER_SCOPE=ektara_tb/dut \
        POWER_WINDOWS="$$window=$(2)/$$window.saif" POWER_CORNER=$$corner \
        timeout 900 $(OPENROAD) -exit -no_init -no_splash -threads 4 scripts/window_power.tcl > $$log 2>&1 \
        || { echo "idle-power: $$window window at the $$corner corner did not finish"; tail -20 $$log; exit 1; }; \
    done ) & \
  sessions="$$sessions $$!"; \
done; \
failed=0; \
for session in $$sessions; do wait $$session || failed=1; done; \
[ $$failed = 0 ] || exit 1; \
$(PYTHON) scripts/idle_power.py judge --corners "$(POWER_CORNERS)" \
  $(foreach corner,$(POWER_CORNERS),$(foreach window,$(POWER_WINDOWS),$(2)/power_$(window)_$(corner).log)) \
  > $(2)/power.rpt; \
status=$$?; cat $(2)/power.rpt; exit $$status
endef

$(POWER_BUILD)/windows.txt: $(POWER_NETLIST) tb/ektara_tb.sv tests/cases/workload/events.hex
	@mkdir -p $(@D)
	@$(call workload_windows,$(POWER_NETLIST),$(@D))

# Parasitics of the routed DEF, extracted as sign-off extracts them. The
# folder follows the DEF's own path, so another layout's DEF never reads
# this one's parasitics.
$(POWER_SPEF): $(POWER_DEF) flow/extract.tcl flow/common.tcl $(FLOW_SETTINGS)
	@mkdir -p $(@D)
	@echo "idle-power: extraction of $(POWER_DEF)"
	@FLOW_SETTINGS=$(FLOW_SETTINGS) EXTRACT_DEF=$(POWER_DEF) EXTRACT_SPEF=$@ \
	  timeout 1800 $(OPENROAD) -exit -no_init -no_splash -threads 8 flow/extract.tcl > $(@:.spef=.log) 2>&1 \
	  || { echo "idle-power: extraction of $(POWER_DEF) failed"; tail -20 $(@:.spef=.log); exit 1; }

idle-power: $(POWER_BUILD)/windows.txt $(POWER_SPEF)
	@$(call window_power,$(POWER_NETLIST),$(POWER_BUILD),$(POWER_BUILD)/windows.txt)

# The bad netlist runs in the good run's windows, since its bench may fail,
# and its power is taken on the good layout's parasitics. It must fail on
# the idle window's limit at each corner, not on a missing or broken report.
idle-power-bad: $(POWER_BUILD)/windows.txt $(POWER_SPEF)
	@mkdir -p $(CHECKS_BUILD)/idle_power_bad
	@$(PYTHON) scripts/tie_cell_pins.py $(POWER_NETLIST) $(POWER_CASES)/gates_open.txt \
	  $(CHECKS_BUILD)/idle_power_bad/$(DESIGN).v
	@if ( $(call window_power,$(CHECKS_BUILD)/idle_power_bad/$(DESIGN).v,$(CHECKS_BUILD)/idle_power_bad,$(POWER_BUILD)/windows.txt) ); then \
	  echo "idle-power passed with the root gates held open, but must fail"; exit 1; \
	fi; \
	for corner in $(POWER_CORNERS); do \
	  grep -q "^IDLEPOWER FAIL idle standard-cell power at the $$corner corner is" $(CHECKS_BUILD)/idle_power_bad/power.rpt \
	    || { echo "idle-power ended without the idle window's failure at the $$corner corner on the bad netlist"; exit 1; }; \
	done; \
	echo "idle-power failed with the root gates held open at every corner, as it must"

# The judge alone on hand-written power reports. Each case must end with
# its expected status and exactly the verdict and error lines of its .expect
# file, so a bad case that fails for another reason fails here.
POWER_JUDGE_BUILD := $(CHECKS_BUILD)/idle_power_judge

idle-power-judge-bad:
	@mkdir -p $(POWER_JUDGE_BUILD)
	@set -e; cases=$(POWER_CASES); out=$(POWER_JUDGE_BUILD); \
	judge_case() { \
	  name=$$1; expected=$$2; shift 2; \
	  status=pass; \
	  $(PYTHON) scripts/idle_power.py judge "$$@" > $$out/$$name.txt 2>&1 || status=fail; \
	  grep -E '^(IDLEPOWER |idle-power: |binding ratio: )' $$out/$$name.txt > $$out/$$name.verdicts || true; \
	  if ! diff -u $$cases/$$name.expect $$out/$$name.verdicts; then \
	    cat $$out/$$name.txt; echo "idle-power judge gave other verdicts on the $$name case"; exit 1; \
	  fi; \
	  if [ $$status != $$expected ]; then \
	    cat $$out/$$name.txt; echo "idle-power judge did not $$expected the $$name case"; exit 1; \
	  fi; \
	  echo "idle-power judge: $$name case $$status with its expected verdicts, as it must"; \
	}; \
	judge_case pass pass $$cases/pass_typical.log $$cases/pass_slow.log; \
	judge_case no_slow fail $$cases/pass_typical.log; \
	judge_case over_slow fail $$cases/pass_typical.log $$cases/over_slow.log; \
	judge_case no_corner fail $$cases/no_corner.log; \
	judge_case placement_slow fail $$cases/pass_typical.log $$cases/placement_slow.log

# The check after the layout's database is built. Another layout is judged
# with POWER_DEF, POWER_NETLIST and POWER_BUILD on the command line.
idle-power-final: $(POWER_DEF:.def=.odb)
	@$(MAKE) --no-print-directory idle-power

# ----------------------------------------------------------------------------
# Idle gates
# ----------------------------------------------------------------------------
# The workload on the RTL with tb/idle_gate_probe.sv bound into the top.
# Every root gate's enable must stay low through the idle and quiet windows.
# The RTL of 1ffcb0f, whose gates follow work and not data, fails it with
# u_gate_lane_0 open in cycle 120,470, the first of the idle window.
IDLE_GATES_BUILD := $(CHECKS_BUILD)/idle_gates

idle-gates:
	@$(call file_list,$(IDLE_GATES_BUILD)/files.f,$(KIT_CELLS) $(KIT_MACROS) $(CHECK_RTL) tb/ektara_tb.sv tb/idle_gate_probe.sv)
	@echo "idle-gates: workload on the RTL"
	@$(call run_simulation,$(IDLE_GATES_BUILD)/files.f,ektara_tb,$(IDLE_GATES_BUILD)/workload.log,$(POWER_RUN))
	@$(PYTHON) scripts/sim_verdict.py $(IDLE_GATES_BUILD)/workload.log IDLEGATES
	@grep '^IDLEGATES PASS' $(IDLE_GATES_BUILD)/workload.log
