# ============================================================================
# rev1.mk  revision 1: patched tree, bench and ECO stages
# ============================================================================

REV1_DIR     := build/rev1
REV1_TREE    := $(REV1_DIR)/tree
REV1_CONFIG  := signoff/ektara_ec_rev1.toml
REV1_PATCHES := eco/rev1/rtl.patch eco/rev1/model.patch eco/rev1/bench.patch
REV1_COPIED  := rtl tb model tests/cases scripts

.PHONY: rev1-tree rev1-cases-check rev1-bench

# ----------------------------------------------------------------------------
# Patched tree
# ----------------------------------------------------------------------------
# The tree is built in a scratch folder and synchronized by content, so a
# file that the patches leave as it was keeps its date.
rev1-tree:
	@rm -rf $(REV1_DIR)/tree.new
	@mkdir -p $(REV1_DIR)/tree.new
	@cp -a --parents $(REV1_COPIED) $(REV1_DIR)/tree.new/
	@for patch in $(REV1_PATCHES); do \
	  test -f $$patch || { echo "rev1-tree: $$patch is missing" >&2; exit 1; }; \
	  patch -s -p1 --no-backup-if-mismatch -d $(REV1_DIR)/tree.new < $$patch \
	    || { echo "rev1-tree: $$patch does not apply" >&2; exit 1; }; \
	done
	@mkdir -p $(REV1_TREE)
	@rsync -a -c --delete $(REV1_DIR)/tree.new/ $(REV1_TREE)/
	@rm -rf $(REV1_DIR)/tree.new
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
