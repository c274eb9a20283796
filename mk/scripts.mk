# =============================================================================
# scripts.mk — tests of the flow's shell libraries
# =============================================================================

SCRIPTS_TEST_DIR := $(BUILD)/scripts

.PHONY: test-scripts

test: test-scripts

test-scripts:
	@mkdir -p $(SCRIPTS_TEST_DIR)
	SUBSET_SEARCH_WORK=$(SCRIPTS_TEST_DIR) tests/scripts/test_subset_search.sh
	COMPARE_WORK=$(SCRIPTS_TEST_DIR) tests/scripts/test_compare.sh
	FIGURES_WORK=$(SCRIPTS_TEST_DIR)/figures tests/scripts/test_figures.sh
