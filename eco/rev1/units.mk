# ============================================================================
# units.mk  revision 1: unit tests of the patched tree
# ============================================================================

REV1_UNITS := $(REV1_DIR)/units

.PHONY: rev1-units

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
	run mutant-proof $(MAKE) --no-print-directory mutant-proof mutant-proof-bad \
	  MUTANT_FROZEN=$(realpath $(REV1_TREE))/rtl/ektara_fft_twiddle.sv \
	  MUTANT_SHARED=$(realpath $(REV1_TREE))/rtl/ektara_twiddle_rom.sv \
	  MUTANT_COPY=$(realpath $(REV1_TREE))/tests/cases/equivalence/ektara_fft_twiddle_bit8.sv \
	  MUTANT_DIR=$(realpath $(REV1_DIR))/units/mutant_proof MUTANT_BAD_DIR=$(realpath $(REV1_DIR))/units/mutant_proof_bad; \
	if [ -n "$$failed" ]; then echo "rev1-units failed:$$failed"; exit 1; fi; \
	echo "rev1-units: every unit test passed on revision 1"
