# Seed sweep of the bench, outside CI

SWEEP_TESTS ?= corner_cases random
SWEEP_SEEDS ?= $(shell seq 1 30)

# run each test at each seed; a failing run passes the sweep only as a row of signoff/pending
.PHONY: sweep
sweep:
	bash tests/sweep/run.sh build/sweep "$(SWEEP_TESTS)" "$(SWEEP_SEEDS)"
