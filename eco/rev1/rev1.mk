# ============================================================================
# rev1.mk  revision 1: patched tree, bench and ECO stages
# ============================================================================

REV1_DIR     := build/rev1
REV1_TREE    := $(REV1_DIR)/tree
REV1_CONFIG  := signoff/ektara_ec_rev1.toml
REV1_PATCHES := eco/rev1/rtl.patch eco/rev1/model.patch eco/rev1/bench.patch
REV1_COPIED  := rtl tb model tests/cases tests/units scripts

.PHONY: rev1-tree rev1-cases-check rev1-bench

# ----------------------------------------------------------------------------
# Patched tree
# ----------------------------------------------------------------------------
# The tree is built in a scratch folder and synchronized by content, so a
# file that the patches leave as it was keeps its date.
rev1-tree:
	@mkdir -p $(REV1_DIR)
	@scratch=$$(mktemp -d $(REV1_DIR)/tree.XXXXXX); \
	cp -a --parents $(REV1_COPIED) $$scratch/; \
	for patch in $(REV1_PATCHES); do \
	  test -f $$patch || { echo "rev1-tree: $$patch is missing" >&2; rm -rf $$scratch; exit 1; }; \
	  patch -s -p1 --no-backup-if-mismatch -d $$scratch < $$patch \
	    || { echo "rev1-tree: $$patch does not apply" >&2; rm -rf $$scratch; exit 1; }; \
	done; \
	mkdir -p $(REV1_TREE); \
	rsync -a -c --delete $$scratch/ $(REV1_TREE)/; \
	rm -rf $$scratch
	@echo "rev1-tree: $(words $(REV1_PATCHES)) patches applied in $(REV1_TREE)"

# The patched cases must equal what the patched model writes.
rev1-cases-check: rev1-tree
	rm -rf $(REV1_DIR)/cases_check
	cd $(REV1_TREE) && $(PYTHON) model/gen_cases.py --out ../cases_check
	for case in $$(ls $(REV1_DIR)/cases_check); do \
	  diff -r -q $(REV1_DIR)/cases_check/$$case $(REV1_TREE)/tests/cases/$$case || exit 1; \
	done
	@echo "rev1-cases-check: the patched cases match the patched model"

rev1-bench: rev1-tree
	$(SIGNOFF) run $(REV1_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/rev1_bench -j $(SIGNOFF_JOBS)

# ----------------------------------------------------------------------------
# Synthesis of the patched tree
# ----------------------------------------------------------------------------
REV1_FLOW  := $(REV1_DIR)/flow
REV1_RTL   := $(patsubst rtl/%,$(REV1_TREE)/rtl/%,$(RTL_FILES))
REV1_SYNTH := $(REV1_FLOW)/synth/$(DESIGN).v
rev1_db     = $(REV1_FLOW)/$(1)/$(DESIGN).odb
rev1_def    = $(REV1_FLOW)/$(1)/$(DESIGN).def

.PHONY: rev1-synth rev1-route rev1-gds

$(REV1_FLOW)/synth/inputs.sha256: rev1-tree
	@mkdir -p $(@D)
	@$(STAMP) $@ --text $(text_synth) -- $(REV1_RTL) $(SDC_FILE) $(SYNTHESIS_SCRIPT) $(kit_settings) \
	  $(call settings,Synthesis)

$(REV1_SYNTH): RTL_FILES = $(REV1_RTL)
$(REV1_SYNTH): $(REV1_FLOW)/synth/inputs.sha256
	@echo "synthesis: revision 1, $(words $(REV1_RTL)) sources"
	@$(call run_synthesis,$@,$(@D),$(@D)/synth.log)

rev1-synth: $(REV1_SYNTH)

# ----------------------------------------------------------------------------
# ECO stages on the release's final layout
# ----------------------------------------------------------------------------
# eco_edit takes the netlist difference into the release layout and routes
# what it touched; each repair round then works on sign-off's extraction
# with the release's cells locked; final adds the fill and timing reads the
# result in a session of its own.
REV1_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
rev1_repair   = eco/rev1/eco_repair.tcl flow/eco.tcl flow/eco_common.tcl flow/extract.tcl $(post_place_scripts) \
                $(kit_settings) $(SDC_FILE) constraints/shift.sdc \
                $(call settings,Placement Power Corners Clock Routing)

rev1_input_eco_edit     := $(FLOW_BUILD)/final
rev1_input_eco_repair_1 := $(REV1_FLOW)/eco_edit
rev1_input_eco_repair_2 := $(REV1_FLOW)/eco_repair_1
rev1_input_final        := $(REV1_FLOW)/eco_repair_2
rev1_input_timing       := $(REV1_FLOW)/final

rev1_script_eco_edit     := eco/rev1/eco_edit.tcl
rev1_script_eco_repair_1 := eco/rev1/eco_repair.tcl
rev1_script_eco_repair_2 := eco/rev1/eco_repair.tcl
rev1_script_final        := flow/finish.tcl
rev1_script_timing       := flow/final_timing.tcl

rev1_inputs_eco_edit     = $(FLOW_BUILD)/final/$(DESIGN).v $(call stage_def,final) $(REV1_SYNTH) \
                           eco/rev1/eco_netlist.py eco/rev1/eco_edit.tcl $(post_place_scripts) $(kit_settings) \
                           $(call settings,Scan Routing)
rev1_inputs_eco_repair_1 = $(call rev1_def,eco_edit) $(rev1_repair)
rev1_inputs_eco_repair_2 = $(call rev1_def,eco_repair_1) $(rev1_repair)
rev1_inputs_final        = $(call rev1_def,eco_repair_2) flow/finish.tcl $(post_place_scripts) $(kit_settings) \
                           $(call settings,Routing)
rev1_inputs_timing       = $(call rev1_def,final) flow/final_timing.tcl flow/eco_common.tcl flow/extract.tcl \
                           $(post_place_scripts) $(kit_settings) $(SDC_FILE) constraints/shift.sdc

$(REV1_FLOW)/eco_edit/inputs.sha256:     $(REV1_SYNTH) $(call stage_db,final)
$(REV1_FLOW)/eco_repair_1/inputs.sha256: $(call rev1_db,eco_edit)
$(REV1_FLOW)/eco_repair_2/inputs.sha256: $(call rev1_db,eco_repair_1)
$(REV1_FLOW)/final/inputs.sha256:        $(call rev1_db,eco_repair_2)
$(REV1_FLOW)/timing/inputs.sha256:       $(call rev1_db,final)

$(REV1_FLOW)/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --text $(text_layout) -- $(rev1_inputs_$*)

# The edit list is written from the two netlists just before the edit.
$(call rev1_db,eco_edit): $(REV1_FLOW)/eco_edit/inputs.sha256
	@mkdir -p $(@D)
	$(PYTHON) eco/rev1/eco_netlist.py --liberty $(REV1_LIBERTY) --old $(FLOW_BUILD)/final/$(DESIGN).v \
	  --old-def $(call stage_def,final) --new $(REV1_SYNTH) --out $(@D)/eco_edits.tcl | tee $(@D)/eco_netlist.log
	@echo "layout: revision 1 eco_edit from $(rev1_input_eco_edit)"
	@export ECO_EDITS=$(@D)/eco_edits.tcl; $(call run_layout,$(rev1_script_eco_edit),$(rev1_input_eco_edit),$(@D))

$(REV1_FLOW)/%/$(DESIGN).odb: $(REV1_FLOW)/%/inputs.sha256
	@echo "layout: revision 1 $* from $(rev1_input_$*)"
	@export ECO_RELEASE_CELLS=$(REV1_FLOW)/eco_edit/release_cells.txt; \
	  $(call run_layout,$(rev1_script_$*),$(rev1_input_$*),$(@D))

rev1-route: $(call rev1_db,timing)

REV1_GDS := $(REV1_FLOW)/final/$(DESIGN).gds

# In the checks of revision 1, flow.mk's own rule serves this file.
ifneq ($(FLOW_BUILD),$(REV1_FLOW))
$(REV1_GDS): $(call rev1_db,final) flow/gds.py $(FLOW_SETTINGS)
	FLOW_SETTINGS=$(FLOW_SETTINGS) timeout 1200 $(PYTHON_EXE) flow/gds.py --def $(call rev1_def,final) --out $@ \
	  > $(REV1_FLOW)/final/gds.log 2>&1 || { grep -v '^Warning: No mapping' $(REV1_FLOW)/final/gds.log | tail -20; exit 1; }
	@grep '^gds:' $(REV1_FLOW)/final/gds.log
endif

rev1-gds: $(REV1_GDS)

# ----------------------------------------------------------------------------
# Checks of the revision 1 layout
# ----------------------------------------------------------------------------
# The release's own targets run on revision 1's folders. Its stages are
# taken as they are (-o), so that no release stage rule rebuilds them; the
# floorplan is the release's, and the placed checks read the last repair.
REV1_STAGES := eco_edit eco_repair_1 eco_repair_2 final timing
REV1_MAKE    = $(MAKE) --no-print-directory FLOW_BUILD=$(REV1_FLOW) RTL_FILES="$(REV1_RTL)" \
               VIEWS_BUILD=$(REV1_DIR)/views VIEWS_COMMITTED=views/rev1 CHECKS_BUILD=$(REV1_DIR)/checks \
               SIGNOFF_CONFIG=$(REV1_CONFIG) SIGNOFF_OUT=build/signoff/rev1 \
               -o $(REV1_SYNTH) -o $(REV1_GDS) $(foreach stage,$(REV1_STAGES) pdn detail_place,-o $(call rev1_db,$(stage)))

.PHONY: rev1-layout rev1-own-checks rev1-equivalence rev1-equivalence-synth rev1-equivalence-bad rev1-views rev1-views-commit \
        rev1-signoff-run rev1-signoff

rev1-layout: $(call rev1_db,timing) $(REV1_GDS)
	@ln -sfn ../../flow/pdn $(REV1_FLOW)/pdn
	@ln -sfn eco_repair_2 $(REV1_FLOW)/detail_place

rev1-own-checks: rev1-layout
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== own check, revision 1: $$check"; \
	  $(REV1_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of revision 1 failed:$$failed"; exit 1; fi; \
	echo "own checks of revision 1: all passed"

rev1-equivalence: rev1-layout
	$(REV1_MAKE) equivalence

# The RTL against the synthesized netlist of the copy, without the ECO.
rev1-equivalence-synth: rev1-synth
	$(REV1_MAKE) equivalence-synth

# The proof and, in the same run, its failure on a changed cell.
rev1-equivalence-bad: rev1-layout
	$(REV1_MAKE) equivalence equivalence-bad

rev1-views: rev1-layout
	$(REV1_MAKE) views

rev1-views-commit: rev1-layout
	$(REV1_MAKE) views-commit

rev1-signoff-run: rev1-layout
	$(REV1_MAKE) signoff-run

.PHONY: rev1-extra-drc
rev1-extra-drc: rev1-layout
	$(SIGNOFF) run signoff/ektara_ec_extra_drc.toml --only drc -D layout=$(REV1_FLOW) --out build/signoff/rev1_extra_drc \
	  -j $(EXTRA_DRC_JOBS)

rev1-signoff: rev1-layout rev1-frozen-check
	@status=0; \
	$(MAKE) --no-print-directory rev1-equivalence-bad || status=1; \
	$(MAKE) --no-print-directory rev1-signoff-run || status=1; \
	$(MAKE) --no-print-directory rev1-own-checks || status=1; \
	$(MAKE) --no-print-directory rev1-mask-edge || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Frozen-layout exceptions
# ----------------------------------------------------------------------------
# The start is the release's last routed layout before fill, since the ECO
# takes the fill out and puts it back. The committed table must equal what
# the layouts give.
REV1_FROZEN := signoff/ektara_ec_rev1.frozen.toml
rev1_frozen  = $(PYTHON) eco/rev1/frozen_except.py --start $(call stage_def,reroute) --final $(call rev1_def,final) --out $(1)

.PHONY: rev1-frozen rev1-frozen-check

rev1-frozen: rev1-layout
	$(call rev1_frozen,$(REV1_FROZEN))

rev1-frozen-check: rev1-layout
	@$(call rev1_frozen,$(REV1_DIR)/frozen.toml)
	@cmp -s $(REV1_DIR)/frozen.toml $(REV1_FROZEN) \
	  || { diff $(REV1_DIR)/frozen.toml $(REV1_FROZEN) | head -20; echo "rev1-frozen-check: $(REV1_FROZEN) is not what the layouts give" >&2; exit 1; }
	@echo "rev1-frozen-check: $(REV1_FROZEN) equals what the layouts give"

# ----------------------------------------------------------------------------
# Settings written at a line's first beat
# ----------------------------------------------------------------------------
# The case mask_edge writes the settings one cycle after a line's first beat
# and expects them to apply from the next line only. The block takes them
# at its line start, later than that beat, so the run fails; it runs here,
# outside the sign-off bench, and signoff/pending lists it.
REV1_EDGE_RUN := $(REV1_DIR)/mask_edge

.PHONY: rev1-mask-edge
rev1-mask-edge: rev1-tree
	@$(call file_list,$(REV1_EDGE_RUN)/files.f,$(KIT_CELLS) $(KIT_MACROS) $(REV1_RTL) $(REV1_TREE)/tb/ektara_tb.sv)
	@$(call run_simulation,$(REV1_EDGE_RUN)/files.f,ektara_tb,$(REV1_EDGE_RUN)/mask_edge.log,+test=mask_edge +cases=$(REV1_TREE)/tests/cases)
	@grep -E "BENCH (PASS|FAIL)" $(REV1_EDGE_RUN)/mask_edge.log | tail -1
	@tail -1 $(REV1_EDGE_RUN)/mask_edge.log | grep -q '^simulation exit 0 ' && grep -q '^BENCH PASS' $(REV1_EDGE_RUN)/mask_edge.log \
	  || { echo "rev1-mask-edge: the run fails (signoff/pending)"; exit 1; }

# ----------------------------------------------------------------------------
# Picture of the new cells
# ----------------------------------------------------------------------------
.PHONY: rev1-picture
rev1-picture: rev1-layout
	@mkdir -p $(REV1_FLOW)/reports
	FLOW_SETTINGS=$(FLOW_SETTINGS) CHECK_DEF=$(call rev1_def,final) PICTURE=$(REV1_FLOW)/reports/eco_cells.png \
	  PICTURE_CELLS='eco_rev1_* *kernel_freeze*' PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen timeout 600 \
	  $(OPENROAD) -gui -no_init -no_splash flow/picture.tcl > $(REV1_FLOW)/reports/eco_picture.log 2>&1 \
	  || { tail -20 $(REV1_FLOW)/reports/eco_picture.log; exit 1; }
	@grep '^picture:' $(REV1_FLOW)/reports/eco_picture.log
	@test -s $(REV1_FLOW)/reports/eco_cells.png

include eco/rev1/units.mk
