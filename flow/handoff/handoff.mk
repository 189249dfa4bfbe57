# Hand-off to chip integration

HANDOFF ?= build/handoff
HANDOFF_PART_VIEWS ?= $(PART_VIEWS)

# The top that is handed off. A functional ECO's top is handed off with its
# own folder in HANDOFF_TOP_DIR, and its checks in HANDOFF_CHECK_OUT.
HANDOFF_TOP_DIR ?= $(TOP)
HANDOFF_TOP_VIEWS ?= $(HANDOFF_TOP_DIR)/views
HANDOFF_CHECK_OUT ?= $(CHECK_OUT)
HANDOFF_TOP_DEF ?= $(HANDOFF_TOP_DIR)/final.def
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_PINS := doc/south_edge_pins.rst
HANDOFF_CORNERS := SS TT FF
# Corners as the view files name them (ss, tt, ff)
lower = $(subst F,f,$(subst T,t,$(subst S,s,$(1))))

# Views that the layout rules write beside their named targets
$(foreach corner,$(HANDOFF_CORNERS),$(PART)/abstract/txs_part_$(call lower,$(corner)).lib \
  $(PART_VIEWS)/txs_part_$(call lower,$(corner)).lib \
  $(PART_VIEWS)/txs_part_$(call lower,$(corner)).spef) $(PART_VIEWS)/txs_part.sdc: $(PART)/abstract/txs_part.lef
$(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/txs_top_$(call lower,$(corner)).lib \
  $(TOP_VIEWS)/txs_top_$(call lower,$(corner)).spef) $(TOP_VIEWS)/txs_top.sdc: $(TOP_VIEWS)/txs_top.lef

# The top's views time the partitions through the partition's hand-off views,
# and both levels' view scripts source the hook of the hand-off views
HANDOFF_VIEWS_HOOK := $(wildcard $(FLOW_HOOKS)/abstract_handoff.tcl)
$(TOP_VIEWS)/txs_top.lef: $(foreach corner,$(HANDOFF_CORNERS),$(PART_VIEWS)/txs_part_$(call lower,$(corner)).lib) \
  $(HANDOFF_VIEWS_HOOK)

# Flat timing and clock reports of the project's checks, remade when a layout,
# a view or a check script changes
HANDOFF_FLAT_TIMING := $(addprefix $(HANDOFF_CHECK_OUT)/flat/,flat_timing_SS.log flat_timing_FF.log \
  $(foreach corner,ss ff,flat_timing_$(corner).rpt flat_setup_paths_$(corner).rpt \
  flat_hold_paths_$(corner).rpt flat_unannotated_$(corner).rpt))
HANDOFF_FLAT_CLOCK := $(addprefix $(HANDOFF_CHECK_OUT)/flat/,$(foreach corner,$(HANDOFF_CORNERS),flat_clock_$(corner).log) \
  $(foreach corner,ss tt ff,flat_clock_$(corner).rpt flat_clock_skew_setup_$(corner).rpt flat_clock_skew_hold_$(corner).rpt))
HANDOFF_FLAT_INPUTS := $(HANDOFF_TOP_DIR)/final.odb $(HANDOFF_TOP_DIR)/final.v $(PART)/final.v $(call sdc_tree,$(CHECK_SDC)) \
  flow/check/flat_load.tcl flow/check/load.tcl flow/check/checks.mk

# Keep the reports of a failed check for reading
.PRECIOUS: $(HANDOFF_FLAT_TIMING) $(HANDOFF_FLAT_CLOCK)

$(HANDOFF_FLAT_TIMING) &: $(HANDOFF_FLAT_INPUTS) $(foreach corner,SS FF,$(call part_spef,$(corner))) flow/check/flat_timing.tcl
	$(MAKE) check-flat CHECK_TOP_DIR=$(HANDOFF_TOP_DIR) CHECK_OUT=$(HANDOFF_CHECK_OUT)

$(HANDOFF_FLAT_CLOCK) &: $(HANDOFF_FLAT_INPUTS) $(foreach corner,$(HANDOFF_CORNERS),$(call part_spef,$(corner))) flow/check/flat_clock.tcl
	$(MAKE) check-clock-flat CHECK_TOP_DIR=$(HANDOFF_TOP_DIR) CHECK_OUT=$(HANDOFF_CHECK_OUT)

# Every file of the hand-off, as its place in the folder and its source
HANDOFF_PART_FILES := txs_part/txs_part.lef=$(PART)/abstract/txs_part.lef txs_part/txs_part.gds=$(PART)/final.gds \
  txs_part/txs_part.v=$(HANDOFF_PART_VIEWS)/txs_part.v txs_part/txs_part.sdc=$(HANDOFF_PART_VIEWS)/txs_part.sdc \
  $(foreach corner,$(call lower,$(HANDOFF_CORNERS)),txs_part/txs_part_$(corner).lib=$(PART_VIEWS)/txs_part_$(corner).lib \
  txs_part/txs_part_$(corner).spef=$(HANDOFF_PART_VIEWS)/txs_part_$(corner).spef)
HANDOFF_TOP_FILES := txs_top/txs_top.gds=$(HANDOFF_TOP_DIR)/final.gds $(foreach file,txs_top.lef txs_top.v txs_top.sdc \
  $(foreach corner,$(call lower,$(HANDOFF_CORNERS)),txs_top_$(corner).lib txs_top_$(corner).spef),txs_top/$(file)=$(HANDOFF_TOP_VIEWS)/$(file))
HANDOFF_HTREE := flow/top/htree.tcl $(shell grep -o 'flow/[a-z/_]*\.tcl' flow/top/htree.tcl) flow/top/top.mk
HANDOFF_CLOCK_FILES := $(foreach file,$(HANDOFF_HTREE),htree/$(file)=$(file)) clock/clock_final.rpt=$(HANDOFF_TOP_DIR)/reports/clock_final.rpt \
  $(foreach file,$(HANDOFF_FLAT_CLOCK),clock/$(notdir $(file))=$(file))
HANDOFF_PART_SDC := $(sort $(foreach sdc,constraints/txs_part_func.sdc constraints/txs_part_shift.sdc $(PART_SDC) $(PART_VIEWS_SDC),$(call sdc_tree,$(sdc))))
HANDOFF_BUDGET_FILES := budgets/budgets.rst=doc/budgets.rst $(foreach file,$(HANDOFF_PART_SDC),budgets/$(file)=$(file))
HANDOFF_TIMING_FILES := $(foreach file,$(HANDOFF_FLAT_TIMING),timing/$(notdir $(file))=$(file))
HANDOFF_DOC_FILES := $(foreach file,doc/integration.rst $(HANDOFF_PINS) doc/interface.rst doc/spec.rst,$(file)=$(file))
HANDOFF_FILES ?= $(HANDOFF_PART_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF_CLOCK_FILES) $(HANDOFF_BUDGET_FILES) \
  $(HANDOFF_TIMING_FILES) $(HANDOFF_DOC_FILES)
HANDOFF_SOURCES = $(foreach entry,$(HANDOFF_FILES),$(lastword $(subst =, ,$(entry))))

# Files that the hand-off writes itself
HANDOFF_READER_LOGS := txs_part_abstract txs_top_abstract $(foreach level,txs_part txs_top, \
  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner))) txs_part_timing txs_top_timing txs_part_gds txs_top_gds
HANDOFF_GENERATED := txs_top/txs_top_pins.rst=flow/handoff/pin_table.py \
  $(foreach log,$(HANDOFF_READER_LOGS),readers/$(log).log=flow/handoff/$(if $(findstring gds,$(log)),read_gds.py,$(if \
  $(findstring abstract,$(log)),read_abstract.tcl,$(if $(findstring timing,$(log)),view_timing.py,read_netlist.tcl))))

# Readers of the copied views: OpenROAD for the LEF, Liberty, netlist, SPEF and
# SDC, KLayout for the GDS. The flow writes the former with another tool, so
# a pass shows that a second reader takes them.
handoff_read_abstract = HANDOFF_DESIGN=$(1) HANDOFF_LEF=$(HANDOFF)/$(1)/$(1).lef \
  HANDOFF_LIBS='$(foreach corner,$(call lower,$(HANDOFF_CORNERS)),$(HANDOFF)/$(1)/$(1)_$(corner).lib)' \
  openroad -no_init -exit -threads $(THREADS) flow/handoff/read_abstract.tcl
handoff_read_netlist = HANDOFF_DESIGN=$(1) HANDOFF_CORNER=$(2) HANDOFF_LEF=$(HANDOFF)/$(1)/$(1).lef \
  HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(call lower,$(2)).spef \
  HANDOFF_SDC=$(HANDOFF)/$(1)/$(1).sdc HANDOFF_MACRO_LEF='$(3)' HANDOFF_MACRO_LIB='$(4)' \
  openroad -no_init -exit -threads $(THREADS) flow/handoff/read_netlist.tcl
handoff_read_gds = QT_QPA_PLATFORM=offscreen klayout -zz -rd gds=$(HANDOFF)/$(1)/$(1).gds -rd lef=$(HANDOFF)/$(1)/$(1).lef \
  -rd design=$(1) -rd allow_empty='fake.*' $(2) -r flow/handoff/read_gds.py
HANDOFF_TOP_MACRO_LEF := $(foreach macro,$(TOP_MACROS),$(KIT_DIR)/lef/$(macro).lef)
HANDOFF_TOP_MACRO_LIB := $(foreach macro,$(TOP_MACROS),$(KIT_DIR)/lib/NLDM/$(macro).lib)

# Timing of each level's Liberty views against its netlist, SPEF and the
# Liberty below it, port by port at every corner. The tolerance, in ps, is
# derived in the integration notes (Hand-off).
HANDOFF_VIEW_TOLERANCE := 2
HANDOFF_TIMING_WORK ?= $(HANDOFF)_timing
handoff_read_timing = python3 flow/handoff/view_timing.py --design $(1) --netlist $(HANDOFF)/$(1)/$(1).v \
  --lef $(HANDOFF)/$(1)/$(1).lef --sdc $(HANDOFF)/$(1)/$(1).sdc --spef '$(HANDOFF)/$(1)/$(1)_{corner}.spef' \
  --view '$(HANDOFF)/$(1)/$(1)_{corner}.lib' --cell-lef $(KIT_CELL_LEF) --macro-lef $(2) --macro-lib $(3) \
  --corners $(HANDOFF_CORNERS) --tolerance $(HANDOFF_VIEW_TOLERANCE) --threads $(THREADS) --work $(HANDOFF_TIMING_WORK)/$(1)

# Run one reader of the chosen ones into its log, and note a failure without
# stopping. A reader whose key (handoff_ and its log's name) stands in
# signoff/pending is still run and printed, and counts as a listed miss.
HANDOFF_READERS ?= $(HANDOFF_READER_LOGS)
handoff_reader = $(if $(filter $(1),$(HANDOFF_READERS)),$(handoff_run_reader))
handoff_run_reader = echo "readers: $(1)"; { $(2); } > $(HANDOFF)/readers/$(1).log 2>&1 \
  && tail -1 $(HANDOFF)/readers/$(1).log || { grep '^readers:' $(HANDOFF)/readers/$(1).log | tail -5 \
  || tail -5 $(HANDOFF)/readers/$(1).log; if grep -q '^handoff_$(1) ' signoff/pending; then \
  echo "readers: $(1): FAIL, listed in signoff/pending as handoff_$(1)"; listed="$$listed $(1)"; \
  else failed="$$failed $(1)"; fi; };

# Every reader in turn, failing at the end if any failed
define handoff_readers
@rm -rf $(HANDOFF)/readers && mkdir -p $(HANDOFF)/readers
@failed=""; listed=""; \
  $(call handoff_reader,txs_part_abstract,$(call handoff_read_abstract,txs_part)) \
  $(call handoff_reader,txs_top_abstract,$(call handoff_read_abstract,txs_top)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_reader,txs_part_$(corner),$(call handoff_read_netlist,txs_part,$(corner),$(PART_MACRO_LEF),$(PART_MACRO_LIB)))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_reader,txs_top_$(corner),$(call handoff_read_netlist,txs_top,$(corner), \
    $(HANDOFF_TOP_MACRO_LEF) $(HANDOFF)/txs_part/txs_part.lef,$(HANDOFF_TOP_MACRO_LIB) $(HANDOFF)/txs_part/txs_part_$(call lower,$(corner)).lib))) \
  $(call handoff_reader,txs_part_timing,$(call handoff_read_timing,txs_part,$(PART_MACRO_LEF),$(PART_MACRO_LIB))) \
  $(call handoff_reader,txs_top_timing,$(call handoff_read_timing,txs_top,$(HANDOFF_TOP_MACRO_LEF) $(HANDOFF)/txs_part/txs_part.lef, \
    $(HANDOFF_TOP_MACRO_LIB) '$(HANDOFF)/txs_part/txs_part_{corner}.lib')) \
  $(call handoff_reader,txs_part_gds,$(call handoff_read_gds,txs_part)) \
  $(call handoff_reader,txs_top_gds,$(call handoff_read_gds,txs_top,-rd block=txs_part -rd block_lef=$(HANDOFF)/txs_part/txs_part.lef \
    -rd blocks=$(words $(TOP_PART_ORDER)))) \
  if [ -n "$$listed" ]; then echo "handoff: listed misses in signoff/pending:$$listed"; fi; \
  if [ -n "$$failed" ]; then echo "handoff: FAIL readers:$$failed"; exit 1; fi
endef

.PHONY: handoff handoff-files handoff-readers handoff-bad-cases pin-table

# The top's views come from a make of their own once the partition's views
# exist, as in views
handoff: part-abstract part-views part-gds
	$(MAKE) handoff-files

handoff-files: $(HANDOFF_TOP_VIEWS)/txs_top.v $(HANDOFF_SOURCES) $(HANDOFF_TOP_DEF) flow/handoff/handoff.py flow/handoff/pin_table.py
	@rm -f $(HANDOFF)/MANIFEST.rst
	@mkdir -p $(HANDOFF)/txs_top
	@python3 flow/handoff/pin_table.py --def $(HANDOFF_TOP_DEF) --order '$(TOP_PIN_ORDER)' --out $(HANDOFF)/txs_top/txs_top_pins.rst
	@cmp -s $(HANDOFF)/txs_top/txs_top_pins.rst $(HANDOFF_PINS) || { diff $(HANDOFF_PINS) $(HANDOFF)/txs_top/txs_top_pins.rst | head -12 || true; \
	  echo "handoff: FAIL $(HANDOFF_PINS) differs from the pins of $(HANDOFF_TOP_DEF); run make pin-table"; exit 1; }

	@python3 flow/handoff/handoff.py copy --out $(HANDOFF) --keep readers $(firstword $(subst =, ,$(HANDOFF_GENERATED))) \
	  --files $(HANDOFF_FILES)

	$(handoff_readers)

	@python3 flow/handoff/handoff.py manifest --out $(HANDOFF) --signoff $(HANDOFF_SIGNOFF) --spec doc/spec.rst \
	  --derate $(wildcard constraints/*derate.sdc) --macro-lib $(PART_MACRO_LIB) $(HANDOFF_TOP_MACRO_LIB) \
	  --layout txs_part=$(PART)/final.def txs_top=$(HANDOFF_TOP_DEF) --generated $(HANDOFF_GENERATED) --files $(HANDOFF_FILES)
	@echo "handoff: $(HANDOFF) holds $(words $(HANDOFF_FILES) $(HANDOFF_GENERATED)) files and MANIFEST.rst"

# Read the views already in the folder again, without building anything
handoff-readers:
	$(handoff_readers)

# Run the bad inputs of the hand-off and its readers on a built hand-off
handoff-bad-cases:
	bash tests/cases/handoff_bad.sh

# Write the south edge's pin table of the integration notes from the routed top
pin-table: $(HANDOFF_TOP_DEF)
	python3 flow/handoff/pin_table.py --def $(HANDOFF_TOP_DEF) --order '$(TOP_PIN_ORDER)' --out $(HANDOFF_PINS)
