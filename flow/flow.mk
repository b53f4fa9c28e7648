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

.PHONY: synth floorplan place check-layout check-layout-negative layout-picture \
        timing-report flow-clean FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# A stage reruns when the content of one of these changes. A settings file
# counts by the sections that the stage reads.
settings        = $(addprefix $(FLOW_SETTINGS)\#,$(1))
kit_settings   := $(call settings,Kit)
layout_scripts := flow/common.tcl

inputs_synth        = $(RTL_FILES) $(SDC_FILE) $(SYNTHESIS_SCRIPT) $(kit_settings) $(call settings,Synthesis)
inputs_floorplan    = $(SYNTH_NETLIST) flow/floorplan.tcl $(layout_scripts) $(kit_settings) \
                      $(call settings,Floorplan Scan)
inputs_scan_swap    = $(call stage_def,floorplan) flow/scan_swap.tcl $(layout_scripts) $(kit_settings) \
                      $(call settings,Scan)
inputs_pdn          = $(call stage_def,scan_swap) flow/pdn.tcl $(layout_scripts) $(kit_settings) \
                      $(call settings,Power)
inputs_global_place = $(call stage_def,pdn) flow/place.tcl $(layout_scripts) $(kit_settings) $(SDC_FILE) \
                      $(call settings,Floorplan Placement)
inputs_scan_stitch  = $(call stage_def,global_place) flow/scan_stitch.tcl $(layout_scripts) $(kit_settings) \
                      $(call settings,Scan Power)
inputs_detail_place = $(call stage_def,scan_stitch) flow/detail_place.tcl $(layout_scripts) $(kit_settings) \
                      $(SDC_FILE) $(call settings,Placement Power)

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
# Layout stages
# ----------------------------------------------------------------------------
stage_input_floorplan    = $(FLOW_BUILD)/synth
stage_input_scan_swap    = $(FLOW_BUILD)/floorplan
stage_input_pdn          = $(FLOW_BUILD)/scan_swap
stage_input_global_place = $(FLOW_BUILD)/pdn
stage_input_scan_stitch  = $(FLOW_BUILD)/global_place
stage_input_detail_place = $(FLOW_BUILD)/scan_stitch

script_floorplan    = flow/floorplan.tcl
script_scan_swap    = flow/scan_swap.tcl
script_pdn          = flow/pdn.tcl
script_global_place = flow/place.tcl
script_scan_stitch  = flow/scan_stitch.tcl
script_detail_place = flow/detail_place.tcl

# Each stamp waits for the stage before it, so that it hashes the new result;
# a stage whose inputs come out unchanged is not run again.
$(FLOW_BUILD)/floorplan/inputs.sha256:    $(SYNTH_NETLIST)
$(FLOW_BUILD)/scan_swap/inputs.sha256:    $(call stage_db,floorplan)
$(FLOW_BUILD)/pdn/inputs.sha256:          $(call stage_db,scan_swap)
$(FLOW_BUILD)/global_place/inputs.sha256: $(call stage_db,pdn)
$(FLOW_BUILD)/scan_stitch/inputs.sha256:  $(call stage_db,global_place)
$(FLOW_BUILD)/detail_place/inputs.sha256: $(call stage_db,scan_stitch)

$(FLOW_BUILD)/%/$(DESIGN).odb: $(FLOW_BUILD)/%/inputs.sha256
	@echo "layout: $* from $(stage_input_$*)"
	@$(call run_layout,$(script_$*),$(stage_input_$*),$(@D))

floorplan: $(call stage_db,pdn)

place: $(call stage_db,detail_place)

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
