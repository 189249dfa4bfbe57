# Power breakdown

POWER_OUT ?= build/power
POWER_RUNS ?= build/signoff

.PHONY: power-breakdown power-bad-cases

# break down each level's sign-off power by class of cell and by unit
power-breakdown:
	mkdir -p $(POWER_OUT)
	python3 flow/power/breakdown.py --run $(POWER_RUNS)/txs_part --limits signoff/txs_part.limits.toml \
	  --json $(POWER_OUT)/txs_part.json > $(POWER_OUT)/txs_part.txt || { cat $(POWER_OUT)/txs_part.txt; exit 1; }
	python3 flow/power/breakdown.py --run $(POWER_RUNS)/txs_top --limits signoff/txs_top.limits.toml \
	  --block txs_part=$(POWER_RUNS)/txs_part --json $(POWER_OUT)/txs_top.json > $(POWER_OUT)/txs_top.txt \
	  || { cat $(POWER_OUT)/txs_top.txt; exit 1; }
	head -20 $(POWER_OUT)/txs_part.txt $(POWER_OUT)/txs_top.txt

# show that the breakdown reads a good case and rejects each bad one
power-bad-cases:
	bash flow/power/bad_cases.sh
