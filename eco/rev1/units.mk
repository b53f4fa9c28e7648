# ============================================================================
# units.mk  revision 1: unit tests, proofs and assertion checks
# ============================================================================

REV1_UNITS  := $(REV1_DIR)/units
REV1_FORMAL := $(REV1_DIR)/formal

.PHONY: rev1-units rev1-formal rev1-assertion-bad

# ----------------------------------------------------------------------------
# Unit tests
# ----------------------------------------------------------------------------
# The release's unit tests run in the copy and build outside it, because
# rev1-tree deletes from the tree whatever the patches do not make. Every
# test runs, and the target fails if any of them fails.
rev1-units: rev1-tree
	@failed=""; tree=$(abspath $(REV1_TREE)); units=$(abspath $(REV1_UNITS)); \
	run() { name=$$1; shift; echo "== unit test, revision 1: $$name"; "$$@" || failed="$$failed $$name"; }; \
	run fft $(PYTHON) $$tree/tests/units/fft/run_fft_test.py --build-dir $$units/fft; \
	run front_end $(PYTHON) $$tree/tests/units/front_end/run_tests.py --work $$units/front_end; \
	run kernel $(MAKE) --no-print-directory -C $$tree/tests/units/kernel test BUILD=$$units/kernel; \
	run top $(MAKE) --no-print-directory -C $$tree/tests/units/top BUILD=$$units/top; \
	run formal $(MAKE) --no-print-directory rev1-formal; \
	run mutant-proof $(MAKE) --no-print-directory mutant-proof mutant-proof-bad \
	  MUTANT_FROZEN=$(realpath $(REV1_TREE))/rtl/ektara_fft_twiddle.sv \
	  MUTANT_SHARED=$(realpath $(REV1_TREE))/rtl/ektara_twiddle_rom.sv \
	  MUTANT_COPY=$(realpath $(REV1_TREE))/tests/cases/equivalence/ektara_fft_twiddle_bit8.sv \
	  MUTANT_DIR=$(realpath $(REV1_DIR))/units/mutant_proof MUTANT_BAD_DIR=$(realpath $(REV1_DIR))/units/mutant_proof_bad; \
	if [ -n "$$failed" ]; then echo "rev1-units failed:$$failed"; exit 1; fi; \
	echo "rev1-units: every unit test passed on revision 1"

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# The copy's harnesses prove the line hand-off and the window value claims on
# the copy's RTL, and each bad leg must fail. Every leg runs. The proofs take
# their sources through REPO and BUILD, and their logs must name no source
# from outside the copy and its build folder.
rev1-formal: rev1-tree
	@rm -rf $(REV1_FORMAL)
	@status=0; \
	$(MAKE) --no-print-directory -k -C $(REV1_TREE)/tests/units/formal REPO=$(abspath $(REV1_TREE)) \
	  BUILD=$(abspath $(REV1_FORMAL)) || status=1; \
	sources=$$(grep -ho "Copy '[^']*/ektara_[a-z_]*\.sv'" $(REV1_FORMAL)/*.log | sort -u); \
	foreign=$$(echo "$$sources" | grep -v "'$(abspath $(REV1_TREE))/rtl/\|'$(abspath $(REV1_FORMAL))/"); \
	if [ -z "$$sources" ] || [ -n "$$foreign" ]; then \
	  echo "rev1-formal: a proof read RTL from outside the copy, or named none: $$foreign" >&2; status=1; fi; \
	if [ $$status -ne 0 ]; then echo "rev1-formal: failed" >&2; exit 1; fi; \
	echo "rev1-formal: both proofs hold on revision 1 and both bad legs fail"

# ----------------------------------------------------------------------------
# Zero write in an allocation cycle
# ----------------------------------------------------------------------------
# A changed copy of the tone sequencer writes a tone's zero bits in its fetch
# cycle, to the entry that the window allocates in that cycle. The bench run
# of kernel_mask must report the window's zero_apart_from_allocation there,
# and the same run on the copy's own RTL must pass without it.
REV1_ASSERTION := $(REV1_DIR)/assertion_bad
REV1_BAD_RTL    = $(patsubst $(REV1_TREE)/rtl/%,$(REV1_ASSERTION)/rtl/%,$(REV1_RTL))
rev1_bench_run  = $(call run_simulation,$(1),ektara_tb,$(2),+test=kernel_mask +cases=$(REV1_TREE)/tests/cases)

rev1-assertion-bad: rev1-tree
	@rm -rf $(REV1_ASSERTION) && mkdir -p $(REV1_ASSERTION)/rtl
	@cp $(REV1_RTL) $(REV1_ASSERTION)/rtl/
	@sed -e 's/assign zero_write = stage_valid\[4\];/assign zero_write = fetch_take;/' \
	  -e 's/assign zero_tag   = stage_tag\[4\];/assign zero_tag   = window_tail_tag;/' \
	  $(REV1_TREE)/rtl/ektara_tone_sequencer.sv > $(REV1_ASSERTION)/rtl/ektara_tone_sequencer.sv
	@test "$$(diff $(REV1_TREE)/rtl/ektara_tone_sequencer.sv $(REV1_ASSERTION)/rtl/ektara_tone_sequencer.sv | grep -c '^>')" = 2 \
	  || { echo "rev1-assertion-bad: the change does not apply to ektara_tone_sequencer.sv" >&2; exit 1; }

	@$(call file_list,$(REV1_ASSERTION)/good.f,$(KIT_CELLS) $(KIT_MACROS) $(REV1_RTL) $(REV1_TREE)/tb/ektara_tb.sv)
	@$(call rev1_bench_run,$(REV1_ASSERTION)/good.f,$(REV1_ASSERTION)/good.log)
	@tail -1 $(REV1_ASSERTION)/good.log | grep -q '^simulation exit 0 ' && grep -q '^BENCH PASS' $(REV1_ASSERTION)/good.log \
	  && ! grep -q 'u_window\.zero_apart_from_allocation' $(REV1_ASSERTION)/good.log \
	  || { tail -5 $(REV1_ASSERTION)/good.log; echo "rev1-assertion-bad: the run on the copy's RTL does not pass cleanly" >&2; exit 1; }
	@echo "rev1-assertion-bad: kernel_mask on the copy's RTL passes, zero_apart_from_allocation silent"

	@$(call file_list,$(REV1_ASSERTION)/bad.f,$(KIT_CELLS) $(KIT_MACROS) $(REV1_BAD_RTL) $(REV1_TREE)/tb/ektara_tb.sv)
	@$(call rev1_bench_run,$(REV1_ASSERTION)/bad.f,$(REV1_ASSERTION)/bad.log)
	@count=$$(grep -c 'u_window\.zero_apart_from_allocation' $(REV1_ASSERTION)/bad.log); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(REV1_ASSERTION)/bad.log | tail -1 | cut -c1-60); \
	  if [ "$$count" -eq 0 ]; then tail -5 $(REV1_ASSERTION)/bad.log; \
	    echo "rev1-assertion-bad: zero_apart_from_allocation never fired on the changed copy" >&2; exit 1; fi; \
	  echo "rev1-assertion-bad: zero_apart_from_allocation fired $$count times on the changed copy ($${verdict:-no bench verdict})"
