# ----------------------------------------------------------------------------
# tests.mk - test generator checks on small netlists
# ----------------------------------------------------------------------------

ATPG_TEST_THREADS ?= 4

.PHONY: atpg-test

# The small netlists' true fault classes come from exhaustive simulation, so
# the check needs the kit's Liberty and no build of the design.
atpg-test:
	ATPG_TEST_THREADS=$(ATPG_TEST_THREADS) $(PYTHON) -m pytest -q -p no:cacheprovider atpg/tests
