# ============================================================================
# views.mk  release views of the final layout
# ============================================================================
# Included from the Makefile after flow/flow.mk, whose stage names it uses.

VIEWS_BUILD     ?= build/views
VIEWS_WORK      := $(VIEWS_BUILD)/work
VIEWS_COMMITTED := views
VIEWS_THREADS   ?= 4
VIEWS_CORNERS   := slow fast
VIEWS_SHIFT_SDC := constraints/shift.sdc

VIEWS_FINAL_DB  := $(call stage_db,final)
VIEWS_FINAL_DEF := $(call stage_def,final)
VIEWS_FUNC_SDC  := $(VIEWS_WORK)/func_views.sdc
VIEWS_EXTRACTED := $(VIEWS_WORK)/$(DESIGN).spef

view_gds      := $(VIEWS_BUILD)/$(DESIGN).gds
view_lef      := $(VIEWS_BUILD)/$(DESIGN).lef
view_libs     := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/$(DESIGN)_$(corner).lib)
view_spefs    := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/$(DESIGN)_$(corner).spef)
view_netlist  := $(VIEWS_BUILD)/$(DESIGN).v
view_physical := $(VIEWS_BUILD)/$(DESIGN)_physical.v
view_sdcs     := $(VIEWS_BUILD)/$(DESIGN)_func.sdc $(VIEWS_BUILD)/$(DESIGN)_shift.sdc
view_trunk    := $(VIEWS_BUILD)/$(DESIGN)_trunk.rpt

VIEW_FILES      := $(view_gds) $(view_lef) $(view_libs) $(view_netlist) $(view_physical) $(view_spefs) \
                   $(view_sdcs) $(view_trunk)
COMMITTED_VIEWS := $(VIEWS_COMMITTED)/$(DESIGN).lef \
                   $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_COMMITTED)/$(DESIGN)_$(corner).lib)

.PHONY: views views-commit views-lef-negative views-clean

# Layout sessions of the views take fewer threads than the stages. The
# setting is private, so that a stage rebuilt on their behalf keeps its own
# count and its input stamp.
$(view_lef) $(view_netlist) $(view_physical) $(view_libs) $(VIEWS_SETUP_LIBS): private LAYOUT_THREADS = $(VIEWS_THREADS)

# ----------------------------------------------------------------------------
# All views
# ----------------------------------------------------------------------------
views: $(VIEWS_BUILD)/views.sha256
	@ls -l $(VIEW_FILES) | awk '{printf "views: %12d  %s\n", $$5, $$NF}'

$(VIEWS_BUILD)/views.sha256: $(VIEW_FILES)
	cd $(VIEWS_BUILD) && sha256sum $(notdir $(VIEW_FILES)) > views.sha256.part && mv views.sha256.part views.sha256

views-clean:
	rm -rf $(VIEWS_BUILD)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The file that sign-off judged, linked where the folders allow and copied
# otherwise, and held to the same checksum.
$(view_gds): $(FINAL_GDS)
	@mkdir -p $(@D)
	@ln -f $< $@ 2>/dev/null || cp -p $< $@
	@test "$$(sha256sum < $<)" = "$$(sha256sum < $@)" \
	  || { echo "views: $@ differs from $<" >&2; rm -f $@; exit 1; }
	@echo "views: $@ equals $< (sha256 $$(sha256sum < $@ | cut -c1-16))"

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------
$(view_lef) $(view_netlist) $(view_physical) &: $(VIEWS_FINAL_DB) flow/views_abstract.tcl \
    flow/views_lef_check.tcl flow/common.tcl $(LAYOUT_HOOKS) $(FLOW_SETTINGS)
	@mkdir -p $(VIEWS_BUILD)
	@export VIEWS_LEF=$(view_lef) VIEWS_NETLIST=$(view_netlist) VIEWS_PHYSICAL_NETLIST=$(view_physical); \
	$(call run_layout,flow/views_abstract.tcl,$(FLOW_BUILD)/final,$(VIEWS_WORK)/abstract)
	@grep '^views' $(VIEWS_WORK)/abstract/stage.log

# Each bad abstract must fail with its reason, and the written one must pass.
VIEWS_BAD := $(VIEWS_WORK)/lef_negative

views-lef-negative: $(view_lef)
	@set -e; mkdir -p $(VIEWS_BAD); good=$(view_lef); bad=$(VIEWS_BAD); \
	check() { FLOW_SETTINGS=$(FLOW_SETTINGS) tclsh flow/views_lef_check.tcl $$1 $(VIEWS_FINAL_DEF); }; \
	expect_fail() { \
	  if check $$bad/$$1.lef > $$bad/$$1.txt; then \
	    cat $$bad/$$1.txt; echo "views_lef passed $$1, but must fail"; exit 1; \
	  fi; \
	  grep -q "^views_lef: MISS .*$$2" $$bad/$$1.txt \
	    || { cat $$bad/$$1.txt; echo "views_lef failed $$1 for another reason"; exit 1; }; \
	  echo "views_lef failed $$1, as it must: $$(grep -m 1 "^views_lef: MISS .*$$2" $$bad/$$1.txt)"; \
	}; \
	awk '/^  OBS/ {obs = 1} obs && /LAYER Metal3 ;/ {skip = 1; next} skip && /RECT/ {next} {skip = 0; print}' \
	  $$good > $$bad/metal3_open.lef; \
	expect_fail metal3_open "no obstruction over the whole outline on Metal3"; \
	sed '0,/^ *LAYER TopMetal1 ;/s//      LAYER TopMetal2 ;/' $$good > $$bad/supply_on_top_metal2.lef; \
	expect_fail supply_on_top_metal2 "TopMetal2 holds [1-9][0-9]* pin shapes"; \
	awk '/^  PIN tx_smp_valid$$/ {pin = 1} pin && /^ *RECT/ {$$2 += 10; $$4 += 10; print "        " $$0; next} \
	     /^  END tx_smp_valid$$/ {pin = 0} {print}' $$good > $$bad/pin_off_edge.lef; \
	expect_fail pin_off_edge "pin tx_smp_valid does not reach the west edge"; \
	awk '/^  PIN rx_tone_valid$$/ {pin = 1} pin && /^ *LAYER Metal3 ;/ {sub(/Metal3/, "Metal4")} \
	     /^  END rx_tone_valid$$/ {pin = 0} {print}' $$good > $$bad/pin_on_metal4.lef; \
	expect_fail pin_on_metal4 "pin rx_tone_valid has a shape on Metal4, expected Metal3"; \
	awk '/^  PIN VSS$$/ {pin = 1} !pin {print} /^  END VSS$$/ {pin = 0}' $$good > $$bad/no_ground_pin.lef; \
	expect_fail no_ground_pin "no supply pin VSS"; \
	grep -v '^ *ORIGIN ' $$good > $$bad/no_origin.lef; \
	expect_fail no_origin "origin"; \
	awk '/^  OBS/ {print; print "    LAYER TopMetal1 ;"; print "      RECT 0.44 1.46 3527.56 2353.48 ;"; next} {print}' \
	  $$good > $$bad/supply_covered.lef; \
	expect_fail supply_covered "obstruction on TopMetal1 over supply pin"; \
	awk '/^  OBS/ {print; print "    LAYER Metal1 ;"; print "      POLYGON 1 1 2 1 2 2 ;"; next} {print}' \
	  $$good > $$bad/polygon.lef; \
	expect_fail polygon "unparsed"; \
	check $$good > $$bad/written.txt || { cat $$bad/written.txt; echo "views_lef failed the written abstract"; exit 1; }; \
	echo "views_lef passed the written abstract, as it must"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
$(VIEWS_EXTRACTED): $(VIEWS_FINAL_DB) flow/extract.tcl flow/common.tcl $(FLOW_SETTINGS)
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	FLOW_SETTINGS=$(FLOW_SETTINGS) EXTRACT_DEF=$(VIEWS_FINAL_DEF) EXTRACT_SPEF=$@ \
	  timeout 1800 $(OPENROAD) -exit -no_init -no_splash -threads $(VIEWS_THREADS) flow/extract.tcl \
	  > $(VIEWS_WORK)/extract.log 2>&1 || { tail -20 $(VIEWS_WORK)/extract.log; exit 1; }; \
	echo "views: $$(grep '^extract:' $(VIEWS_WORK)/extract.log), $$(( $$(date +%s) - start )) s"

$(VIEWS_BUILD)/$(DESIGN)_%.spef: $(VIEWS_EXTRACTED) flow/views_spef.tcl flow/common.tcl $(FLOW_SETTINGS)
	@FLOW_SETTINGS=$(FLOW_SETTINGS) tclsh flow/views_spef.tcl $* $< $@

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
# The models take the func mode's constraints less the set_driving_cell
# line, so that the drivers of the ports are left to the chip.
$(VIEWS_FUNC_SDC): $(SDC_FILE)
	@mkdir -p $(@D)
	@{ echo "# $(notdir $@)  $< less its input drivers, written by make views"; \
	   sed '/^[[:space:]]*set_driving_cell/d' $<; } > $@.part
	@dropped=$$(grep -c '^[[:space:]]*set_driving_cell' $<); \
	if [ "$$dropped" -lt 1 ]; then echo "views: no set_driving_cell line in $<" >&2; rm -f $@.part; exit 1; fi; \
	if grep -q 'set_driving_cell' $@.part; then echo "views: set_driving_cell left in $@" >&2; rm -f $@.part; exit 1; fi; \
	mv $@.part $@; \
	echo "views: $@, $$dropped set_driving_cell line(s) of $< left out"

$(VIEWS_BUILD)/$(DESIGN)_%.lib: $(VIEWS_FINAL_DB) $(VIEWS_BUILD)/$(DESIGN)_%.spef $(VIEWS_FUNC_SDC) flow/views.tcl \
    flow/common.tcl $(LAYOUT_HOOKS) $(FLOW_SETTINGS)
	@export VIEWS_CORNER=$* VIEWS_SPEF=$(VIEWS_BUILD)/$(DESIGN)_$*.spef VIEWS_SDC=$(VIEWS_FUNC_SDC) VIEWS_LIB=$@; \
	$(call run_layout,flow/views.tcl,$(FLOW_BUILD)/final,$(VIEWS_WORK)/lib_$*)
	@grep '^views' $(VIEWS_WORK)/lib_$*/stage.log

# ----------------------------------------------------------------------------
# What the set-up adds to the models
# ----------------------------------------------------------------------------
# The slow model is written again from the views' constraints less their
# set_clock_uncertainty lines and less their set_timing_derate lines, and
# the three models' figures are printed side by side.
VIEWS_SETUP_WORK := $(VIEWS_WORK)/setup
VIEWS_SETUP_LIBS := $(VIEWS_SETUP_WORK)/no_uncertainty.lib $(VIEWS_SETUP_WORK)/no_derates.lib

.PHONY: views-setup-table
.SECONDARY: $(VIEWS_SETUP_LIBS:.lib=.sdc)
views-setup-table: $(VIEWS_BUILD)/$(DESIGN)_slow.lib $(VIEWS_SETUP_LIBS) scripts/lib_figures.py
	$(PYTHON) scripts/lib_figures.py $(VIEWS_BUILD)/$(DESIGN)_slow.lib $(VIEWS_SETUP_LIBS) | tee $(VIEWS_SETUP_WORK)/table.txt

$(VIEWS_SETUP_WORK)/no_uncertainty.sdc: setup_pattern = set_clock_uncertainty
$(VIEWS_SETUP_WORK)/no_derates.sdc:     setup_pattern = set_timing_derate
$(VIEWS_SETUP_WORK)/%.sdc: $(VIEWS_FUNC_SDC)
	@mkdir -p $(@D)
	@grep -q '^[[:space:]]*$(setup_pattern)' $< || { echo "views: no $(setup_pattern) line in $<" >&2; exit 1; }
	sed '/^[[:space:]]*$(setup_pattern)/d' $< > $@

$(VIEWS_SETUP_WORK)/%.lib: $(VIEWS_SETUP_WORK)/%.sdc $(VIEWS_FINAL_DB) $(VIEWS_BUILD)/$(DESIGN)_slow.spef flow/views.tcl \
    flow/common.tcl $(LAYOUT_HOOKS) $(FLOW_SETTINGS)
	@export VIEWS_CORNER=slow VIEWS_SPEF=$(VIEWS_BUILD)/$(DESIGN)_slow.spef VIEWS_SDC=$< VIEWS_LIB=$@; \
	$(call run_layout,flow/views.tcl,$(FLOW_BUILD)/final,$(VIEWS_SETUP_WORK)/$*)
	@grep '^views' $(VIEWS_SETUP_WORK)/$*/stage.log

# ----------------------------------------------------------------------------
# Constraints and the trunk report
# ----------------------------------------------------------------------------
$(VIEWS_BUILD)/$(DESIGN)_func.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_BUILD)/$(DESIGN)_shift.sdc: $(VIEWS_SHIFT_SDC)
	@mkdir -p $(@D)
	cp $< $@

# The report is kept with its verdict, which may be a miss. A run that ends
# without a verdict fails.
$(view_trunk): $(VIEWS_FINAL_DB) flow/trunk_report.tcl flow/post_place.tcl flow/common.tcl $(FLOW_SETTINGS)
	@mkdir -p $(VIEWS_WORK)
	@FLOW_SETTINGS=$(FLOW_SETTINGS) CHECK_DEF=$(VIEWS_FINAL_DEF) TRUNK_REPORT=$@ \
	  timeout 600 $(OPENROAD) -exit -no_init -no_splash -threads $(VIEWS_THREADS) flow/trunk_report.tcl \
	  > $(VIEWS_WORK)/trunk.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^trunk_report: PASS' $(VIEWS_WORK)/trunk.log; then :; \
	elif [ $$status -eq 1 ] && grep -q '^trunk_report: FAIL, [0-9]* of [0-9]* nets miss' $(VIEWS_WORK)/trunk.log; then :; \
	else tail -20 $(VIEWS_WORK)/trunk.log >&2; rm -f $@; echo "views: the trunk report ended without a verdict" >&2; exit 1; fi; \
	grep '^trunk_report: [PF]' $(VIEWS_WORK)/trunk.log | sed 's/^/views: /'

# ----------------------------------------------------------------------------
# Committed copies
# ----------------------------------------------------------------------------
# Sign-off holds these to the views just built ([[rebuilt]]).
views-commit: $(COMMITTED_VIEWS)

$(VIEWS_COMMITTED)/%: $(VIEWS_BUILD)/%
	@mkdir -p $(@D)
	cp $< $@

# Sign-off's [[rebuilt]] entries read the views just built.
signoff-run: views

# ----------------------------------------------------------------------------
# Wrapper check
# ----------------------------------------------------------------------------
# A top of only the block, timed on the LEF and one corner's model, must give
# every port the flat block's slacks within the margin. The chip adds one
# mean clock arrival to the budgets, where the flat timing counts from the
# reference register's late arrival for setup and its early one for hold.
# Half that spread (0.146 ns slow, 0.064 ns fast) and the model's tables
# (0.041 ns at most) make up the margin.
VIEWS_WRAPPER_WORK   := $(VIEWS_WORK)/wrapper
VIEWS_WRAPPER_TOP    := tests/cases/views/$(DESIGN)_wrapper.v
VIEWS_WRAPPER_MARGIN ?= 0.200

.PHONY: views-wrapper views-wrapper-bad

# $(call wrapper_session,SIDE,CORNER,SLACKS,LOG,MORE_ENVIRONMENT); one shell line
define wrapper_session
mkdir -p $(dir $(3)); \
FLOW_SETTINGS=$(FLOW_SETTINGS) VIEWS_SIDE=$(1) VIEWS_CORNER=$(2) VIEWS_SLACKS=$(3) VIEWS_SDC=$(VIEWS_FUNC_SDC) $(5) \
  timeout 1800 $(OPENROAD) -exit -no_init -no_splash -threads $(VIEWS_THREADS) flow/views_wrapper.tcl > $(4) 2>&1 \
  || { tail -20 $(4) >&2; exit 1; }; \
grep '^views_wrapper' $(4)
endef

$(VIEWS_WRAPPER_WORK)/flat_%.txt: $(view_netlist) $(VIEWS_BUILD)/$(DESIGN)_%.spef $(VIEWS_FUNC_SDC) \
    flow/views_wrapper.tcl flow/common.tcl $(FLOW_SETTINGS)
	@start=$$(date +%s); \
	$(call wrapper_session,flat,$*,$@,$(VIEWS_WRAPPER_WORK)/flat_$*.log,\
	  VIEWS_NETLIST=$(view_netlist) VIEWS_SPEF=$(VIEWS_BUILD)/$(DESIGN)_$*.spef); \
	echo "views: flat $* corner $$(( $$(date +%s) - start )) s"

# The budgets count from the mean clock arrival of the flat session's
# reference register, the figure that the integration notes give the chip.
$(VIEWS_WRAPPER_WORK)/wrapper_%.txt: $(VIEWS_WRAPPER_WORK)/flat_%.txt $(VIEWS_BUILD)/$(DESIGN)_%.lib $(view_lef) \
    $(VIEWS_WRAPPER_TOP) $(VIEWS_FUNC_SDC) flow/views_wrapper.tcl flow/common.tcl $(FLOW_SETTINGS)
	@arrival=$$(awk '/^reference / {print $$NF}' $<); \
	$(call wrapper_session,wrapper,$*,$@,$(VIEWS_WRAPPER_WORK)/wrapper_$*.log,\
	  VIEWS_ARRIVAL=$$arrival VIEWS_LIB=$(VIEWS_BUILD)/$(DESIGN)_$*.lib VIEWS_LEF=$(view_lef) \
	  VIEWS_WRAPPER=$(VIEWS_WRAPPER_TOP))

views-wrapper: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WRAPPER_WORK)/flat_$(corner).txt \
    $(VIEWS_WRAPPER_WORK)/wrapper_$(corner).txt) flow/views_wrapper_compare.tcl
	@tclsh flow/views_wrapper_compare.tcl $(VIEWS_WRAPPER_MARGIN) \
	  $(foreach corner,$(VIEWS_CORNERS),$(corner) $(VIEWS_WRAPPER_WORK)/flat_$(corner).txt \
	    $(VIEWS_WRAPPER_WORK)/wrapper_$(corner).txt)

# The fast model read as the slow one must fail on its slacks, with every
# report read and every port found.
VIEWS_WRAPPER_BAD := $(VIEWS_WRAPPER_WORK)/fast_as_slow

views-wrapper-bad: $(VIEWS_WRAPPER_WORK)/flat_slow.txt $(VIEWS_BUILD)/$(DESIGN)_fast.lib $(view_lef) \
    $(VIEWS_WRAPPER_TOP) $(VIEWS_FUNC_SDC) flow/views_wrapper.tcl flow/views_wrapper_compare.tcl
	@arrival=$$(awk '/^reference / {print $$NF}' $<); \
	$(call wrapper_session,wrapper,slow,$(VIEWS_WRAPPER_BAD)/wrapper_slow.txt,$(VIEWS_WRAPPER_BAD)/wrapper_slow.log,\
	  VIEWS_ARRIVAL=$$arrival VIEWS_LIB=$(VIEWS_BUILD)/$(DESIGN)_fast.lib VIEWS_LEF=$(view_lef) \
	  VIEWS_WRAPPER=$(VIEWS_WRAPPER_TOP)); \
	if tclsh flow/views_wrapper_compare.tcl $(VIEWS_WRAPPER_MARGIN) slow $< $(VIEWS_WRAPPER_BAD)/wrapper_slow.txt \
	    > $(VIEWS_WRAPPER_BAD)/compare.txt; then \
	  cat $(VIEWS_WRAPPER_BAD)/compare.txt; echo "views_wrapper passed the fast model as the slow one, but must fail"; exit 1; \
	fi; \
	cat $(VIEWS_WRAPPER_BAD)/compare.txt; \
	if grep -q 'MISS' $(VIEWS_WRAPPER_BAD)/compare.txt || ! grep -q 'over the margin: FAIL' $(VIEWS_WRAPPER_BAD)/compare.txt \
	    || ! grep -qx 'WRAPPER FAIL' $(VIEWS_WRAPPER_BAD)/compare.txt; then \
	  echo "views_wrapper failed the fast model as the slow one for another reason"; exit 1; \
	fi; \
	echo "views_wrapper failed the fast model as the slow one, as it must"
