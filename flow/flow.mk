# ============================================================================
# flow.mk  synthesis to detailed placement, stage by stage
# ============================================================================

FLOW_BUILD    ?= build/flow
FLOW_SETTINGS ?= flow/settings.tcl
RTL_FILES     ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE      ?= constraints/func.sdc
SDC_DIR       ?= /opt/signoff
DESIGN        := ektara_ec

include tools/tools.mk

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

OPENROAD      ?= openroad
OPENROAD_RUN   = FLOW_SETTINGS=$(FLOW_SETTINGS) FLOW_SDC=$(SDC_FILE) \
                 timeout 1800 $(OPENROAD) -exit -no_init -no_splash -threads $(LAYOUT_THREADS)
STAMP          = python3 flow/stamp.py

SYNTH_NETLIST := $(FLOW_BUILD)/synth/$(DESIGN).v
stage_db       = $(FLOW_BUILD)/$(1)/$(DESIGN).odb
stage_def      = $(FLOW_BUILD)/$(1)/$(DESIGN).def
REPORTS       := $(FLOW_BUILD)/reports

.PHONY: synth floorplan place cts route gds routed-picture clock-report clock-report-negative trunk-report trunk-report-negative check-layout check-layout-negative layout-picture \
        timing-report flow-clean FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# A stage reruns when the content of one of these changes. A settings file
# counts by the sections that the stage reads.
settings        = $(addprefix $(FLOW_SETTINGS)\#,$(1))
kit_settings   := $(call settings,Kit)
layout_scripts := flow/common.tcl $(LAYOUT_HOOKS)
post_place_scripts := $(layout_scripts) flow/post_place.tcl

inputs_synth        = $(RTL_FILES) $(SDC_FILE) $(SYNTHESIS_SCRIPT) $(kit_settings) $(call settings,Synthesis)
inputs_floorplan    = $(SYNTH_NETLIST) flow/floorplan.tcl flow/kept_pins.txt $(layout_scripts) $(kit_settings) \
                      $(call settings,Floorplan Scan)
inputs_scan_swap    = $(call stage_def,floorplan) flow/scan_swap.tcl $(layout_scripts) $(kit_settings) \
                      $(call settings,Scan)
inputs_pdn          = $(call stage_def,scan_swap) flow/pdn.tcl $(layout_scripts) $(kit_settings) \
                      $(call settings,Power)
inputs_global_place = $(call stage_def,pdn) flow/place.tcl $(layout_scripts) $(kit_settings) $(SDC_FILE) \
                      $(call settings,Floorplan Placement)
inputs_scan_stitch  = $(call stage_def,global_place) flow/scan_stitch.tcl $(layout_scripts) $(kit_settings) \
                      $(call settings,Scan Power)
inputs_reset_tree   = $(call stage_def,scan_stitch) flow/reset_tree.tcl $(post_place_scripts) $(kit_settings) \
                      $(SDC_FILE) $(call settings,Placement Reset)
inputs_detail_place = $(call stage_def,reset_tree) flow/detail_place.tcl $(layout_scripts) $(kit_settings) \
                      $(SDC_FILE) $(call settings,Placement Power)
inputs_cts          = $(call stage_def,detail_place) flow/cts.tcl $(post_place_scripts) $(kit_settings) \
                      $(SDC_FILE) constraints/shift.sdc $(call settings,Placement Power Corners Clock)
inputs_route        = $(call stage_def,cts) flow/route.tcl $(post_place_scripts) $(kit_settings) \
                      $(SDC_FILE) constraints/shift.sdc $(call settings,Placement Power Corners Clock Routing)
eco_inputs          = flow/eco.tcl flow/eco_common.tcl flow/extract.tcl $(post_place_scripts) $(kit_settings) \
                      $(SDC_FILE) constraints/shift.sdc $(call settings,Placement Power Corners Clock Routing)
inputs_eco_1        = $(call stage_def,route) $(eco_inputs)
inputs_eco_2        = $(call stage_def,eco_1) $(eco_inputs)
inputs_eco_3        = $(call stage_def,eco_2) $(eco_inputs)
inputs_eco_4        = $(call stage_def,eco_3) $(eco_inputs)
inputs_reroute      = $(call stage_def,eco_4) flow/reroute.tcl $(post_place_scripts) $(kit_settings) \
                      $(call settings,Routing Reroute)
inputs_final        = $(call stage_def,reroute) flow/finish.tcl $(post_place_scripts) $(kit_settings) \
                      $(call settings,Routing)
inputs_timing       = $(call stage_def,final) flow/final_timing.tcl flow/eco_common.tcl flow/extract.tcl \
                      $(post_place_scripts) $(kit_settings) $(SDC_FILE) constraints/shift.sdc $(call settings,Clock)

text_synth  = $(SYNTHESIS_VERSION)
text_layout = $(LAYOUT_VERSION) threads=$(LAYOUT_THREADS)

$(FLOW_BUILD)/synth/inputs.sha256: FORCE
	@$(STAMP) $@ --text $(text_synth) -- $(inputs_synth)

$(FLOW_BUILD)/%/inputs.sha256: FORCE
	@$(STAMP) $@ --text $(text_layout) -- $(inputs_$*)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(SYNTH_NETLIST): $(FLOW_BUILD)/synth/inputs.sha256
	@echo "synthesis: $(words $(RTL_FILES)) sources, constraints $(SDC_FILE)"
	@mkdir -p $(@D)
	@$(call run_synthesis,$@,$(@D),$(@D)/synth.log)

synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------
# A second synthesis with the unit modules kept apart, only for the count;
# the flow goes on from the flat netlist.
UNIT_MODULES := ektara_front_end ektara_fe_lane ektara_fft ektara_kernel_engine ektara_kernel_slice \
                ektara_config ektara_tone_ports
UNITS_BUILD  := $(FLOW_BUILD)/units
UNIT_LIBS    := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist, \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: units
units: export SYNTH_KEEP := $(UNIT_MODULES)
units:
	@mkdir -p $(UNITS_BUILD)
	@$(call run_synthesis,$(UNITS_BUILD)/$(DESIGN).v,$(UNITS_BUILD),$(UNITS_BUILD)/synth.log)
	@$(PYTHON) scripts/count_cells.py $(UNITS_BUILD)/$(DESIGN).v $(addprefix --liberty ,$(UNIT_LIBS)) \
	  --scan-flop sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 | tee $(UNITS_BUILD)/units.rpt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
stage_input_floorplan    = $(FLOW_BUILD)/synth
stage_input_scan_swap    = $(FLOW_BUILD)/floorplan
stage_input_pdn          = $(FLOW_BUILD)/scan_swap
stage_input_global_place = $(FLOW_BUILD)/pdn
stage_input_scan_stitch  = $(FLOW_BUILD)/global_place
stage_input_reset_tree   = $(FLOW_BUILD)/scan_stitch
stage_input_detail_place = $(FLOW_BUILD)/reset_tree
stage_input_cts          = $(FLOW_BUILD)/detail_place
stage_input_route        = $(FLOW_BUILD)/cts
stage_input_eco_1        = $(FLOW_BUILD)/route
stage_input_eco_2        = $(FLOW_BUILD)/eco_1
stage_input_eco_3        = $(FLOW_BUILD)/eco_2
stage_input_eco_4        = $(FLOW_BUILD)/eco_3
stage_input_reroute      = $(FLOW_BUILD)/eco_4
stage_input_final        = $(FLOW_BUILD)/reroute
stage_input_timing       = $(FLOW_BUILD)/final

script_floorplan    = flow/floorplan.tcl
script_scan_swap    = flow/scan_swap.tcl
script_pdn          = flow/pdn.tcl
script_global_place = flow/place.tcl
script_scan_stitch  = flow/scan_stitch.tcl
script_reset_tree   = flow/reset_tree.tcl
script_detail_place = flow/detail_place.tcl
script_cts          = flow/cts.tcl
script_route        = flow/route.tcl
script_eco_1        = flow/eco.tcl
script_eco_2        = flow/eco.tcl
script_eco_3        = flow/eco.tcl
script_eco_4        = flow/eco.tcl
script_reroute      = flow/reroute.tcl
script_final        = flow/finish.tcl
script_timing       = flow/final_timing.tcl

# Each stamp waits for the stage before it, so that it hashes the new result;
# a stage whose inputs come out unchanged is not run again.
$(FLOW_BUILD)/floorplan/inputs.sha256:    $(SYNTH_NETLIST)
$(FLOW_BUILD)/scan_swap/inputs.sha256:    $(call stage_db,floorplan)
$(FLOW_BUILD)/pdn/inputs.sha256:          $(call stage_db,scan_swap)
$(FLOW_BUILD)/global_place/inputs.sha256: $(call stage_db,pdn)
$(FLOW_BUILD)/scan_stitch/inputs.sha256:  $(call stage_db,global_place)
$(FLOW_BUILD)/reset_tree/inputs.sha256:   $(call stage_db,scan_stitch)
$(FLOW_BUILD)/detail_place/inputs.sha256: $(call stage_db,reset_tree)
$(FLOW_BUILD)/cts/inputs.sha256:          $(call stage_db,detail_place)
$(FLOW_BUILD)/route/inputs.sha256:        $(call stage_db,cts)
$(FLOW_BUILD)/eco_1/inputs.sha256:        $(call stage_db,route)
$(FLOW_BUILD)/eco_2/inputs.sha256:        $(call stage_db,eco_1)
$(FLOW_BUILD)/eco_3/inputs.sha256:        $(call stage_db,eco_2)
$(FLOW_BUILD)/eco_4/inputs.sha256:        $(call stage_db,eco_3)
$(FLOW_BUILD)/reroute/inputs.sha256:      $(call stage_db,eco_4)
$(FLOW_BUILD)/final/inputs.sha256:        $(call stage_db,reroute)
$(FLOW_BUILD)/timing/inputs.sha256:       $(call stage_db,final)

$(FLOW_BUILD)/%/$(DESIGN).odb: $(FLOW_BUILD)/%/inputs.sha256
	@echo "layout: $* from $(stage_input_$*)"
	@$(call run_layout,$(script_$*),$(stage_input_$*),$(@D))

floorplan: $(call stage_db,pdn)

# Release 1.1's pin places, from its committed LEF
KEPT_PINS_RELEASE := 96ad2d0
kept-pins:
	@mkdir -p $(FLOW_BUILD)
	git show $(KEPT_PINS_RELEASE):views/ektara_ec.lef > $(FLOW_BUILD)/kept_pins_source.lef
	$(PYTHON) scripts/kept_pins.py $(FLOW_BUILD)/kept_pins_source.lef \
	  "the LEF of release 1.1 (views/ektara_ec.lef at $(KEPT_PINS_RELEASE))" flow/kept_pins.txt

place: $(call stage_db,detail_place)

cts: $(call stage_db,cts)

route: $(call stage_db,timing)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
check-layout: $(call stage_db,detail_place)
	@mkdir -p $(REPORTS)
	CHECK_MODE=floorplan CHECK_DEF=$(call stage_def,pdn) $(OPENROAD_RUN) \
	  flow/check_layout.tcl > $(REPORTS)/check_floorplan.log 2>&1 || { grep -v '^\[INFO ODB' $(REPORTS)/check_floorplan.log | tail -40; exit 1; }
	@grep '^check_layout' $(REPORTS)/check_floorplan.log
	CHECK_MODE=placed CHECK_DEF=$(call stage_def,detail_place) $(OPENROAD_RUN) \
	  flow/check_layout.tcl > $(REPORTS)/check_placed.log 2>&1 || { grep -v '^\[INFO ODB' $(REPORTS)/check_placed.log | tail -40; exit 1; }
	@grep '^check_layout' $(REPORTS)/check_placed.log

# A clock gate whose test enable is on scan_en must fail the gate check.
GATE_BAD_DEF := $(REPORTS)/gate_test_enable_bad.def

.PHONY: check-layout-gate-bad
check-layout-gate-bad: $(call stage_db,pdn)
	@mkdir -p $(REPORTS)
	GOOD_DEF=$(call stage_def,pdn) BAD_DEF=$(GATE_BAD_DEF) $(OPENROAD_RUN) \
	  tests/cases/check_layout/gate_test_enable.tcl > $(REPORTS)/gate_bad_write.log 2>&1 \
	  || { tail -20 $(REPORTS)/gate_bad_write.log >&2; exit 1; }
	@if CHECK_MODE=floorplan CHECK_DEF=$(GATE_BAD_DEF) $(OPENROAD_RUN) \
	     flow/check_layout.tcl > $(REPORTS)/gate_bad.log 2>&1; then \
	  echo "check_layout passed a clock gate with its test enable on scan_en" >&2; exit 1; \
	elif grep -q '^check_layout: MISS  clock_gate_test_enable: .* 1 with the test enable elsewhere' $(REPORTS)/gate_bad.log; then \
	  grep '^check_layout: MISS  clock_gate_test_enable' $(REPORTS)/gate_bad.log; \
	  echo "check_layout failed the gate with its test enable on scan_en, as it must"; \
	else \
	  tail -20 $(REPORTS)/gate_bad.log >&2; \
	  echo "check_layout ended without a verdict on the clock gates" >&2; exit 1; \
	fi

# The unstitched placement must fail the placed checks with misses, not a crash.
check-layout-negative: $(call stage_db,global_place)
	@mkdir -p $(REPORTS)
	@if CHECK_MODE=placed CHECK_DEF=$(call stage_def,global_place) $(OPENROAD_RUN) \
	     flow/check_layout.tcl > $(REPORTS)/check_negative.log 2>&1; then \
	  echo "check_layout passed an unstitched placement" >&2; exit 1; \
	elif grep -q '^check_layout: placed .*: [1-9][0-9]* misses$$' $(REPORTS)/check_negative.log; then \
	  grep '^check_layout' $(REPORTS)/check_negative.log | grep -v ': ok' | head -20; \
	  echo "check_layout failed the unstitched placement, as it must"; \
	else \
	  tail -20 $(REPORTS)/check_negative.log >&2; \
	  echo "check_layout ended without a verdict" >&2; exit 1; \
	fi

layout-picture: $(call stage_db,detail_place)
	@mkdir -p $(REPORTS)
	FLOW_SETTINGS=$(FLOW_SETTINGS) CHECK_DEF=$(call stage_def,detail_place) PICTURE=$(REPORTS)/placed.png \
	  QT_QPA_PLATFORM=offscreen timeout 300 $(OPENROAD) -gui -no_init -no_splash flow/picture.tcl > $(REPORTS)/picture.log 2>&1 \
	  || { tail -20 $(REPORTS)/picture.log; exit 1; }
	@test -s $(REPORTS)/placed.png
	CHECK_DEF=$(call stage_def,detail_place) $(OPENROAD_RUN) \
	  flow/region_density.tcl > $(REPORTS)/density.log 2>&1 || { tail -20 $(REPORTS)/density.log; exit 1; }
	@sed -n '/^region/,$$p' $(REPORTS)/density.log | grep -v '^\[' | tee $(REPORTS)/density.rpt

timing-report: $(call stage_db,detail_place)
	@mkdir -p $(REPORTS)
	CHECK_DEF=$(call stage_def,detail_place) $(OPENROAD_RUN) \
	  flow/timing_report.tcl > $(REPORTS)/timing.log 2>&1 || { tail -20 $(REPORTS)/timing.log; exit 1; }
	@sed -n '/^timing_report/,$$p' $(REPORTS)/timing.log > $(REPORTS)/timing.rpt
	@grep '^timing_report' $(REPORTS)/timing.rpt

flow-clean:
	rm -rf $(FLOW_BUILD)

# ----------------------------------------------------------------------------
# Routing and GDS
# ----------------------------------------------------------------------------
FINAL_GDS := $(FLOW_BUILD)/final/$(DESIGN).gds
PYTHON_EXE ?= /opt/eda/bin/python3

$(FINAL_GDS): $(call stage_db,final) flow/gds.py $(FLOW_SETTINGS)
	FLOW_SETTINGS=$(FLOW_SETTINGS) timeout 1200 $(PYTHON_EXE) flow/gds.py --def $(call stage_def,final) --out $@ \
	  > $(FLOW_BUILD)/final/gds.log 2>&1 || { grep -v '^Warning: No mapping' $(FLOW_BUILD)/final/gds.log | tail -20; exit 1; }
	@grep '^gds:' $(FLOW_BUILD)/final/gds.log

gds: $(FINAL_GDS)

routed-picture: $(call stage_db,final)
	@mkdir -p $(REPORTS)
	FLOW_SETTINGS=$(FLOW_SETTINGS) CHECK_DEF=$(call stage_def,final) PICTURE=$(REPORTS)/routed.png \
	  QT_QPA_PLATFORM=offscreen timeout 600 $(OPENROAD) -gui -no_init -no_splash flow/picture.tcl > $(REPORTS)/routed_picture.log 2>&1 \
	  || { tail -20 $(REPORTS)/routed_picture.log; exit 1; }
	@test -s $(REPORTS)/routed.png

# ----------------------------------------------------------------------------
# Clock reports of the final layout
# ----------------------------------------------------------------------------
FINAL_DEF := $(call stage_def,final)

clock-report: $(call stage_db,final)
	@mkdir -p $(REPORTS)
	FLOW_SETTINGS=$(FLOW_SETTINGS) FLOW_SDC=$(SDC_FILE) CHECK_DEF=$(FINAL_DEF) CLOCK_REPORT=$(REPORTS)/clock.rpt \
	  timeout 1200 $(OPENROAD) -exit -no_init -no_splash -threads $(LAYOUT_THREADS) flow/clock_report.tcl \
	  > $(REPORTS)/clock.log 2>&1; status=$$?; grep '^clock_report' $(REPORTS)/clock.log \
	  || { tail -20 $(REPORTS)/clock.log; exit 1; }; exit $$status

# The placement before the tree must fail with misses, not a crash.
clock-report-negative: $(call stage_db,detail_place)
	@mkdir -p $(REPORTS)
	@if FLOW_SETTINGS=$(FLOW_SETTINGS) FLOW_SDC=$(SDC_FILE) CHECK_DEF=$(call stage_def,detail_place) \
	     CLOCK_REPORT=$(REPORTS)/clock_negative.rpt timeout 1200 $(OPENROAD) -exit -no_init -no_splash \
	     -threads $(LAYOUT_THREADS) flow/clock_report.tcl > $(REPORTS)/clock_negative.log 2>&1; then \
	  echo "clock_report passed a placement without a clock tree" >&2; exit 1; \
	elif grep -q '^clock_report: FAIL, [1-9][0-9]* misses$$' $(REPORTS)/clock_negative.log; then \
	  grep '^clock_report: MISS' $(REPORTS)/clock_negative.log | head -5; \
	  echo "clock_report failed the placement without a clock tree, as it must"; \
	else \
	  tail -20 $(REPORTS)/clock_negative.log >&2; echo "clock_report ended without a verdict" >&2; exit 1; \
	fi

trunk-report: $(call stage_db,final)
	@mkdir -p $(REPORTS)
	FLOW_SETTINGS=$(FLOW_SETTINGS) CHECK_DEF=$(FINAL_DEF) TRUNK_REPORT=$(REPORTS)/trunk.rpt \
	  timeout 600 $(OPENROAD) -exit -no_init -no_splash flow/trunk_report.tcl > $(REPORTS)/trunk.log 2>&1; \
	  status=$$?; grep '^trunk_report' $(REPORTS)/trunk.log || { tail -20 $(REPORTS)/trunk.log; exit 1; }; exit $$status

# The final layout with the trunk rule taken off every net must fail, the
# scan clock's nets among them.
trunk-report-negative: $(call stage_db,final)
	@mkdir -p $(REPORTS)
	sed 's/ + NONDEFAULTRULE [A-Za-z_0-9]*//' $(FINAL_DEF) > $(REPORTS)/trunk_negative.def
	@if FLOW_SETTINGS=$(FLOW_SETTINGS) CHECK_DEF=$(REPORTS)/trunk_negative.def TRUNK_REPORT=$(REPORTS)/trunk_negative.rpt \
	     timeout 600 $(OPENROAD) -exit -no_init -no_splash flow/trunk_report.tcl > $(REPORTS)/trunk_negative.log 2>&1; then \
	  echo "trunk_report passed trunks without their rule" >&2; rm -f $(REPORTS)/trunk_negative.def; exit 1; \
	elif grep -q '^trunk_report: FAIL, [1-9][0-9]* of [0-9]* nets miss' $(REPORTS)/trunk_negative.log \
	     && grep -q '^trunk_report: scan clock net .* MISS$$' $(REPORTS)/trunk_negative.log \
	     && ! grep -q '^trunk_report: scan clock net .* ok$$' $(REPORTS)/trunk_negative.log; then \
	  grep '^trunk_report' $(REPORTS)/trunk_negative.log; rm -f $(REPORTS)/trunk_negative.def; \
	  echo "trunk_report failed the trunks without their rule, as it must"; \
	else \
	  tail -20 $(REPORTS)/trunk_negative.log >&2; rm -f $(REPORTS)/trunk_negative.def; \
	  echo "trunk_report ended without a verdict" >&2; exit 1; \
	fi
