# Project checks of the routed levels

CHECK_OUT ?= build/checks

# The routed top that the checks read, which may be a functional ECO's folder
CHECK_TOP_DIR ?= $(TOP)
CHECK_PNR = $(call run_pnr,)

# Limits of the specification
CHECK_SLVT_LIMIT := 35
CHECK_HOLD_LIMIT := 10
CHECK_HOLD_NAMES := ^hold[0-9]+$$

# Stage logs whose hold repair names the buffers
PART_HOLD_LOGS ?= $(PART)/logs/cts.log $(PART)/logs/groute.log $(PART)/logs/eco.log
TOP_HOLD_LOGS ?= $(TOP)/logs/htree.log $(TOP)/logs/groute.log $(TOP)/logs/eco.log

# Views of a flat run. The partition's abstract stays out, so that its
# instances link to its netlist.
CHECK_MACRO_LIB := $(PART_MACRO_LIB) $(foreach macro,$(TOP_MACROS),$(KIT_DIR)/lib/NLDM/$(macro).lib)
CHECK_LEF := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(PART_MACRO_LEF) $(foreach macro,$(TOP_MACROS),$(KIT_DIR)/lef/$(macro).lef)
CHECK_SDC ?= constraints/txs_top_func.sdc
CHECK_PATHS ?= 10

# The kit has one set of extraction rules, so one SPEF of the top serves
# every corner. It is extracted here unless the top's flow wrote one.
TOP_SPEF ?= $(firstword $(wildcard $(CHECK_TOP_DIR)/final.spef) $(CHECK_OUT)/txs_top/txs_top.spef)
part_spef = $(PART)/views/txs_part_$(shell echo $(1) | tr A-Z a-z).spef

export CHECK_PNR CHECK_SLVT_LIMIT CHECK_HOLD_LIMIT CHECK_HOLD_NAMES
flat_env = CHECK_CORNER=$(1) CHECK_LIBS='$(KIT_LIB_$(1)) $(CHECK_MACRO_LIB)' CHECK_LEF='$(CHECK_LEF)' \
  CHECK_TOP=txs_top CHECK_PART=txs_part CHECK_PART_INSTS='$(TOP_PART_ORDER)' \
  CHECK_TOP_NETLIST=$(CHECK_TOP_DIR)/final.v CHECK_PART_NETLIST=$(PART)/final.v \
  CHECK_TOP_SPEF=$(TOP_SPEF) CHECK_PART_SPEF=$(call part_spef,$(1)) CHECK_SDC=$(CHECK_SDC) \
  CHECK_PATHS=$(CHECK_PATHS) CHECK_OUT=$(CHECK_OUT)/flat CHECK_CLOCK=$(TOP_CLOCK) \
  CHECK_TOP_TAP=$(TOP_HTREE_PREFIX)_tap/A CHECK_MACROS='fakeram* fakeregfile*' \
  CHECK_TAP_SPREAD_LIMIT=$(TOP_TAP_SPREAD_LIMIT) CHECK_INSERTION_LIMIT=$(TOP_INSERTION_LIMIT) \
  CHECK_SKEW_LIMIT=$(TOP_SKEW_LIMIT)

.PHONY: checks check-slvt check-hold-area check-util check-flat check-clock-flat check-bad-cases check-top-spef

checks: check-slvt check-hold-area check-util check-flat check-clock-flat

# Run one check script, print its progress and keep it as a report: report,
# settings, script
check_run = { mkdir -p $(dir $(1)) && echo "check: $(3) -> $(1)" && \
  $(2) $(CHECK_PNR) flow/check/$(3).tcl 2>&1 | grep -v '^\[INFO\|^read .*generated-by' | tee $(1); }

check-slvt:
	@status=0; \
	$(call check_run,$(CHECK_OUT)/txs_part/slvt.rpt,CHECK_LAYOUT=$(PART)/final.odb,slvt_check) || status=1; \
	$(call check_run,$(CHECK_OUT)/txs_top/slvt.rpt,CHECK_LAYOUT=$(CHECK_TOP_DIR)/final.odb,slvt_check) || status=1; \
	exit $$status

check-hold-area:
	@status=0; \
	$(call check_run,$(CHECK_OUT)/txs_part/hold_area.rpt,CHECK_LAYOUT=$(PART)/final.odb CHECK_HOLD_LOGS='$(PART_HOLD_LOGS)',hold_area_check) || status=1; \
	$(call check_run,$(CHECK_OUT)/txs_top/hold_area.rpt,CHECK_LAYOUT=$(CHECK_TOP_DIR)/final.odb CHECK_HOLD_LOGS='$(TOP_HOLD_LOGS)',hold_area_check) || status=1; \
	exit $$status

# Starting utilization, measured at each level's floorplan
check-util:
	@mkdir -p $(CHECK_OUT)/txs_part $(CHECK_OUT)/txs_top
	@status=0; \
	python3 flow/check/floorplan_check.py part --only utilization --def $(PART)/place.def \
	  --floorplan $(PART)/floorplan.def --lef $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(PART_MACRO_LEF) \
	  --settings flow/part/settings.mk | tee $(CHECK_OUT)/txs_part/utilization.rpt || status=1; \
	python3 flow/check/floorplan_check.py top --only utilization --def $(TOP)/place.def \
	  --floorplan $(TOP)/floorplan.def --lef $(TOP_CHECK_LEF) \
	  --settings flow/top/top.mk | tee $(CHECK_OUT)/txs_top/utilization.rpt || status=1; \
	exit $$status

# Extract the top when its database is newer than the SPEF. The checks never
# name a flow file as a prerequisite, so that they never start a flow stage,
# and a missing input fails the check instead.
check-top-spef:
	@if [[ "$(TOP_SPEF)" == $(CHECK_OUT)/* && ! "$(TOP_SPEF)" -nt $(CHECK_TOP_DIR)/final.odb ]]; then \
	  mkdir -p $(dir $(TOP_SPEF)); echo "check: extracting txs_top from $(CHECK_TOP_DIR)/final.odb"; \
	  CHECK_LAYOUT=$(CHECK_TOP_DIR)/final.odb CHECK_SPEF=$(TOP_SPEF) CHECK_RCX=$(KIT_RCX) $(CHECK_PNR) flow/check/extract.tcl \
	    > $(dir $(TOP_SPEF))extract.log 2>&1 || { tail -5 $(dir $(TOP_SPEF))extract.log; exit 1; }; \
	fi

# Flat timing at the slow and fast corners, and the clock at every corner,
# each corner in a session of its own. Every corner runs, and the target
# fails after the last if any one failed.
check-flat: check-top-spef
	@status=0; \
	$(call check_run,$(CHECK_OUT)/flat/flat_timing_SS.log,$(call flat_env,SS),flat_timing) || status=1; \
	$(call check_run,$(CHECK_OUT)/flat/flat_timing_FF.log,$(call flat_env,FF),flat_timing) || status=1; \
	exit $$status

check-clock-flat: check-top-spef
	@status=0; \
	$(call check_run,$(CHECK_OUT)/flat/flat_clock_SS.log,$(call flat_env,SS),flat_clock) || status=1; \
	$(call check_run,$(CHECK_OUT)/flat/flat_clock_TT.log,$(call flat_env,TT),flat_clock) || status=1; \
	$(call check_run,$(CHECK_OUT)/flat/flat_clock_FF.log,$(call flat_env,FF),flat_clock) || status=1; \
	exit $$status

# Bad inputs, each of which its check must reject for the named reason. The
# flat cases run on the routed levels with one input swapped, and the
# equivalence cases on copies of their netlists.
check-bad-cases: check-top-spef
	@mkdir -p $(CHECK_OUT)/cases
	@status=0; \
	  CHECK_LEF='$(CHECK_LEF)' CHECK_OUT=$(CHECK_OUT)/cases \
	    CHECK_FLAT_SS="$(call flat_env,SS) CHECK_OUT=$(CHECK_OUT)/cases" \
	    bash flow/check/bad_cases.sh || status=1; \
	  $(MAKE) -s equiv-bad-cases || status=1; \
	  exit $$status

# Further draws of the sign-off command's DRC windows at both levels, each
# in a folder of its own, and the windows that they and the whole runs
# cover together. Run outside CI, on the layouts of a whole run. The seeds
# are those whose windows, listed before the deck runs, added most windows
# not yet checked (run r30).
DRC_SEEDS_txs_part ?= 1 2 3 4 6 7 10 17 44 47 43 56 42 35 40 20 41 19 68 25 38
DRC_SEEDS_txs_top ?= 6 8 9 10 11 12 13 14
DRC_LEVELS ?= txs_part txs_top
DRC_JOBS ?= $(THREADS)
.PHONY: drc-draws
drc-draws:
	@mkdir -p build/signoff-drc; status=0; \
	for level in $(DRC_LEVELS); do \
	  case $$level in txs_part) seeds="$(DRC_SEEDS_txs_part)" ;; *) seeds="$(DRC_SEEDS_txs_top)" ;; esac; \
	  for seed in $$seeds; do \
	    echo "drc draw: $$level, seed $$seed"; \
	    signoff run signoff/$$level.toml --only drc --seed $$seed -j $(DRC_JOBS) --out build/signoff-drc/$$level-$$seed \
	      > build/signoff-drc/$$level-$$seed.log 2>&1 || status=1; \
	    tail -1 build/signoff-drc/$$level-$$seed.log; \
	  done; \
	done; \
	$(PYTHON_EXE) flow/check/drc_draws.py --map --left build/signoff-drc/left.json \
	  $(wildcard $(foreach level,$(DRC_LEVELS),build/signoff/$(level))) \
	  $(foreach level,$(DRC_LEVELS),$(foreach seed,$(DRC_SEEDS_$(level)),build/signoff-drc/$(level)-$(seed))) || status=1; \
	exit $$status

# DRC windows that a functional ECO changed on the routed top, for the ECO's
# build folder in ECO_TOP. A changed window must be in one of the finished
# sign-off runs on the ECO layout listed in ECO_DRC_DRAWS, and an identical
# one may keep a draw on the release layout. make eco-drc-probe, with the
# ECO's sign-off configuration in ECO_CONFIG, finds the seeds whose draws take
# the changed windows.
ECO_TOP ?=
ECO_CONFIG ?=
ECO_DRC_DRAWS ?=
ECO_DRC_EARLIER ?= $(wildcard build/signoff/txs_top) $(foreach seed,$(DRC_SEEDS_txs_top),build/signoff-drc/txs_top-$(seed))
ECO_DRC_CHANGED = build/signoff-drc/$(notdir $(ECO_TOP))_changed.json
.PHONY: eco-drc-windows eco-drc-probe drc-changed-case
eco-drc-windows:
	@test -f "$(ECO_TOP)/final.gds" || { echo "eco-drc-windows: give ECO_TOP, a folder with the ECO's final.gds"; exit 1; }
	@mkdir -p build/signoff-drc; status=0; \
	{ $(PYTHON_EXE) flow/check/drc_changed.py compare $(TOP)/final.gds $(ECO_TOP)/final.gds --out $(ECO_DRC_CHANGED) \
	    || status=1; \
	  [ $$status -eq 0 ] && $(PYTHON_EXE) flow/check/drc_changed.py cover $(ECO_DRC_CHANGED) $(ECO_DRC_DRAWS) \
	    --earlier $(ECO_DRC_EARLIER) --out $(ECO_DRC_CHANGED:_changed.json=_cover.json) || status=1; \
	  exit $$status; } 2>&1 | tee $(ECO_DRC_CHANGED:_changed.json=_windows.txt)

# Start draws on the ECO layout at seeds 1 to N, stop each once its clips
# are cut, and list the changed windows that each would check. Two at a
# time, since a top draw needs about 5 GB while it cuts.
DRC_PROBE_SEEDS ?= 1-8
eco-drc-probe:
	@test -f "$(ECO_DRC_CHANGED)" || { echo "eco-drc-probe: no changed windows for ECO_TOP, run make eco-drc-windows"; exit 1; }
	@test -f "$(ECO_CONFIG)" || { echo "eco-drc-probe: give ECO_CONFIG, the ECO's sign-off configuration"; exit 1; }
	$(PYTHON_EXE) flow/check/drc_changed.py probe $(ECO_DRC_CHANGED) --config $(ECO_CONFIG) \
	  --seeds $(DRC_PROBE_SEEDS) --out build/signoff-drc-probe --parallel 2 --jobs 2

# A copy of the release top with one shape moved and one added in a known
# window, which the compare must list alone and the coverage must reject
drc-changed-case:
	@bash flow/check/drc_changed_case.sh $(TOP)/final.gds $(CHECK_OUT)/cases/drc_changed

# The partition's LEF and the top's DEF against release 1.2's abstract:
# outlines, pins, their shapes and placement, the pin order along each edge
# and the partition instances' placement, with no tolerance
ABSTRACT_REFERENCE ?= tests/cases/abstract_1.2
ABSTRACT_LEF ?= $(PART)/abstract/txs_part.lef
ABSTRACT_TOP_DEF ?= $(TOP)/final.def
ABSTRACT_BLOCK ?= txs_part
# The partition's doorbell pair mark of release 2.2, placed after every pin of
# the reference so that they keep their places
ABSTRACT_ADDED ?= db_pair
.PHONY: abstract-compare abstract-reference abstract-cases
abstract-compare:
	@status=0; \
	python3 flow/check/abstract_compare.py lef $(ABSTRACT_LEF) --reference $(ABSTRACT_REFERENCE)/txs_part_lef.txt \
	  $(addprefix --added ,$(ABSTRACT_ADDED)) || status=1; \
	python3 flow/check/abstract_compare.py def $(ABSTRACT_TOP_DEF) --block $(ABSTRACT_BLOCK) \
	  --reference $(ABSTRACT_REFERENCE)/txs_top_def.txt || status=1; \
	exit $$status

# Write the references from a clean build of tag v1.2, whose build folder
# ABSTRACT_RELEASE_BUILD must name
ABSTRACT_RELEASE_BUILD ?= build/release-1.2
ABSTRACT_RELEASE := 1.2
ABSTRACT_COMMIT := 2b1fabd
abstract-reference:
	@mkdir -p $(ABSTRACT_REFERENCE)
	python3 flow/check/abstract_compare.py lef $(ABSTRACT_RELEASE_BUILD)/txs_part/abstract/txs_part.lef \
	  --reference $(ABSTRACT_REFERENCE)/txs_part_lef.txt --write-reference \
	  --release $(ABSTRACT_RELEASE) --commit $(ABSTRACT_COMMIT)
	python3 flow/check/abstract_compare.py def $(ABSTRACT_RELEASE_BUILD)/txs_top/final.def --block $(ABSTRACT_BLOCK) \
	  --reference $(ABSTRACT_REFERENCE)/txs_top_def.txt --write-reference \
	  --release $(ABSTRACT_RELEASE) --commit $(ABSTRACT_COMMIT)

# Show that the comparison passes on this build's LEF and DEF, which must
# equal release 1.2's, and fails on copies with a pin moved by one track, a pin moved past its
# neighbour, a partition turned and a garbled statement
abstract-cases:
	@ABSTRACT_ADDED="$(ABSTRACT_ADDED)" bash flow/check/abstract_cases.sh $(ABSTRACT_LEF) $(ABSTRACT_TOP_DEF) $(ABSTRACT_REFERENCE) \
	  $(CHECK_OUT)/cases/abstract $(ABSTRACT_BLOCK)
