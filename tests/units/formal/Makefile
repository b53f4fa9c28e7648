# ============================================================================
# Makefile  property proofs on the RTL
# ============================================================================

REPO  := $(abspath ../../..)
BUILD := $(REPO)/build/formal
SBY   ?= sby

# The proofs read the RTL and the changed copies through these, so that
# REPO and BUILD choose them.
export FORMAL_RTL   = $(REPO)/rtl
export FORMAL_BUILD = $(BUILD)

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

.PHONY: all line-handoff line-handoff-bad window-value window-value-bad

all: line-handoff line-handoff-bad window-value window-value-bad

# ----------------------------------------------------------------------------
# Line hand-off
# ----------------------------------------------------------------------------
# No line starts in the cycle that a pass starts with a newer line waiting,
# at both widths. A proof that fails or stays undecided fails the target.
line-handoff:
	@command -v $(SBY) > /dev/null || { echo "$(SBY) is not installed" >&2; exit 1; }
	mkdir -p $(BUILD)
	for task in lanes2 lanes4; do \
	  $(SBY) -f --prefix $(BUILD)/line_handoff line_handoff.sby $$task > $(BUILD)/line_handoff_$$task.log 2>&1; \
	  status=$$?; grep -h "DONE" $(BUILD)/line_handoff_$$task.log; \
	  if [ $$status -ne 0 ]; then echo "line-handoff, $$task: no proof (exit $$status)" >&2; exit 1; fi; \
	done
	@echo "line-handoff: proved at 2 and 4 lanes"

# The same proof must not pass once the body load ignores the working memory.
line-handoff-bad:
	@command -v $(SBY) > /dev/null || { echo "$(SBY) is not installed" >&2; exit 1; }
	mkdir -p $(BUILD)/bad
	sed 's/if (need_body \&\& !body_open \&\& work_free) begin/if (need_body \&\& !body_open) begin/' \
	  $(REPO)/rtl/ektara_front_end.sv > $(BUILD)/bad/ektara_front_end.sv
	! cmp -s $(REPO)/rtl/ektara_front_end.sv $(BUILD)/bad/ektara_front_end.sv \
	  || { echo "line-handoff-bad: the change does not apply to ektara_front_end.sv" >&2; exit 1; }
	$(SBY) -f --prefix $(BUILD)/line_handoff line_handoff.sby bad > $(BUILD)/line_handoff_bad.log 2>&1; \
	  status=$$?; grep -h "DONE" $(BUILD)/line_handoff_bad.log; \
	  if [ $$status -eq 0 ] || ! grep -q "DONE (\(FAIL\|UNKNOWN\)" $(BUILD)/line_handoff_bad.log; then \
	    echo "line-handoff-bad: the proof passed or did not run on the changed front end" >&2; exit 1; fi
	@echo "line-handoff-bad: no proof on the changed front end, as it must be"

# ----------------------------------------------------------------------------
# Window value reads
# ----------------------------------------------------------------------------
# No value field of the error window is read in the cycle that loads it. A
# proof that fails or stays undecided fails the target.
window-value:
	@command -v $(SBY) > /dev/null || { echo "$(SBY) is not installed" >&2; exit 1; }
	mkdir -p $(BUILD)
	$(SBY) -f --prefix $(BUILD)/window_value window_value.sby good > $(BUILD)/window_value_good.log 2>&1; \
	  status=$$?; grep -h "DONE" $(BUILD)/window_value_good.log; \
	  if [ $$status -ne 0 ] || ! grep -q "DONE (PASS" $(BUILD)/window_value_good.log; then \
	    echo "window-value: no proof (exit $$status)" >&2; exit 1; fi
	@echo "window-value: proved"

# The claim must fail once the receive head offers a residue in its load cycle.
window-value-bad:
	@command -v $(SBY) > /dev/null || { echo "$(SBY) is not installed" >&2; exit 1; }
	mkdir -p $(BUILD)/window_bad
	sed 's/assign rx_head_ready   = residue_ready\[rx_pointer\[3:0\]\];/assign rx_head_ready   = residue_ready[rx_pointer[3:0]] || (residue_write \&\& residue_tag == rx_pointer[3:0]);/' \
	  $(REPO)/rtl/ektara_error_window.sv > $(BUILD)/window_bad/ektara_error_window.sv
	! cmp -s $(REPO)/rtl/ektara_error_window.sv $(BUILD)/window_bad/ektara_error_window.sv \
	  || { echo "window-value-bad: the change does not apply to ektara_error_window.sv" >&2; exit 1; }
	$(SBY) -f --prefix $(BUILD)/window_value window_value.sby bad > $(BUILD)/window_value_bad.log 2>&1; \
	  status=$$?; grep -h "DONE\|failed assertion" $(BUILD)/window_value_bad.log; \
	  if [ $$status -eq 0 ] || ! grep -q "DONE (FAIL" $(BUILD)/window_value_bad.log \
	     || ! grep -q "failed assertion .*receive_read_apart_from_load .* step" $(BUILD)/window_value_bad.log; then \
	    echo "window-value-bad: the claim held or did not run on the changed window" >&2; exit 1; fi
	@echo "window-value-bad: a reachable read in the load cycle, as it must be"
