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

# Power estimate of a partition stage, from the workload's activity of a
# sign-off run. The route stages read their extracted SPEF, the earlier ones
# estimate the wires from the placement. POWER_SIGNOFF names a sign-off run
# to compare with, class by class.
POWER_STAGE ?= cts
POWER_ACTIVITY ?= build/signoff/txs_part/activity/activity.tcl
POWER_SDC ?= constraints/txs_part_func.sdc
POWER_LIBERTY := $(let KIT_VTS,RVT LVT SLVT,$(call kit_libs,TT))
POWER_SPEF ?= $(if $(filter route eco final,$(POWER_STAGE)),$(PART)/$(POWER_STAGE).spef)
POWER_LIMITS ?= signoff/txs_part.limits.toml
POWER_MIN_REGISTER_SHARE ?= 90
POWER_SIGNOFF ?=
POWER_REPORT = $(PART)/reports/power_$(POWER_STAGE).rpt
power_env = POWER_STAGE=$(POWER_STAGE) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_SDC=$(POWER_SDC) \
  POWER_LIBERTY='$(POWER_LIBERTY)' POWER_SPEF=$(POWER_SPEF)

.PHONY: part-power-estimate power-calibration power-estimate-cases
part-power-estimate:
	@[ -f $(POWER_ACTIVITY) ] || { echo "power: FAIL no activity file $(POWER_ACTIVITY) (set POWER_ACTIVITY)"; exit 1; }
	@[ -f $(PART)/$(POWER_STAGE).odb ] || { echo "power: FAIL no database $(PART)/$(POWER_STAGE).odb"; exit 1; }
	@[ -z "$(POWER_SPEF)" ] || [ -f $(POWER_SPEF) ] || { echo "power: FAIL no parasitics $(POWER_SPEF) (set POWER_SPEF)"; exit 1; }
	@mkdir -p $(PART)/logs $(PART)/reports
	@echo "power: estimate of txs_part after $(POWER_STAGE)"
	@rm -f $(POWER_REPORT); \
	  $(power_env) $(part_env) $(call run_pnr,flow/power/estimate.tcl) > $(PART)/logs/power_$(POWER_STAGE).log 2>&1 \
	  || { grep -m3 -E "^Error|ERROR" $(PART)/logs/power_$(POWER_STAGE).log; \
	       echo "power: FAIL the estimate stopped, see $(PART)/logs/power_$(POWER_STAGE).log"; exit 1; }; \
	  python3 flow/power/estimate.py --stage $(POWER_STAGE) --folder $(PART)/power --limits $(POWER_LIMITS) \
	    --min-register-share $(POWER_MIN_REGISTER_SHARE) $(if $(POWER_SIGNOFF),--signoff $(POWER_SIGNOFF)) \
	    --json $(PART)/power/$(POWER_STAGE).json > $(POWER_REPORT).new || { cat $(POWER_REPORT).new; exit 1; }; \
	  mv $(POWER_REPORT).new $(POWER_REPORT); \
	  cat $(POWER_REPORT); \
	  echo "power_$(POWER_STAGE): $$SECONDS s" | tee -a $(PART)/logs/times.log

# Calibrate the estimate on release 1.2, built from tag v1.2 with its sign-off
# in build/release-1.2: its layouts after placement, the
# clock tree and fill, against its own sign-off. The ECO stage of that build
# passed the routed database on unchanged and fill adds no nets, so the
# routed extraction serves the final database.
CALIBRATION_LAYOUTS ?= build/release-1.2/txs_part
CALIBRATION_SIGNOFF ?= build/release-1.2/signoff/txs_part
CALIBRATION_PART ?= build/calibration/txs_part
power-calibration:
	@mkdir -p $(CALIBRATION_PART)
	@for stage in place cts final; do \
	  cp -u $(CALIBRATION_LAYOUTS)/$$stage.odb $(CALIBRATION_PART)/ || exit 1; \
	  $(MAKE) --no-print-directory part-power-estimate PART=$(CALIBRATION_PART) POWER_STAGE=$$stage \
	    POWER_ACTIVITY=$(CALIBRATION_SIGNOFF)/activity/activity.tcl POWER_SIGNOFF=$(CALIBRATION_SIGNOFF) \
	    $$([ $$stage = final ] && echo POWER_SPEF=$(CALIBRATION_LAYOUTS)/route.spef) || exit 1; \
	done
	@python3 flow/power/estimate.py --stages $(foreach stage,place cts final,$(CALIBRATION_PART)/power/$(stage).json) \
	  | tee $(CALIBRATION_PART)/reports/power_calibration.rpt

# Show that the estimate fails on an unreadable activity line, a missing
# activity file and the activity of another design
power-estimate-cases:
	bash flow/power/estimate_cases.sh $(PART) $(POWER_STAGE)
