# Cell counts of both levels

SIZE_OUT ?= build/size
SIZE_FLAGS ?=
SIZE_TOP_LEF := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(TOP_MACRO_LEF)
SIZE_HIER := $(SIZE_OUT)/txs_part_across/synth.v $(SIZE_OUT)/txs_part_borders/synth.v \
  $(SIZE_OUT)/txs_top_borders/synth.v
SIZE_ARGS = --part $(PART) --top $(TOP) --part-across $(SIZE_OUT)/txs_part_across/synth.v \
  --part-borders $(SIZE_OUT)/txs_part_borders/synth.v --top-borders $(SIZE_OUT)/txs_top_borders/synth.v \
  --part-view $(TOP_PART_LIB) --dumps $(SIZE_OUT)/layout \
  --liberty $(KIT_LIB_SS) $(PART_MACRO_LIB) $(TOP_MACRO_LIB) --macros $(PART_MACROS) $(TOP_MACROS) \
  --hold-names '$(CHECK_HOLD_NAMES)' --out $(SIZE_OUT)/sizes.rst

# Run a listing of one layout: database, listing
size_dump = echo "size: listing $(1)" && CHECK_LAYOUT=$(1) CHECK_DUMP=$(2) $(CHECK_PNR) flow/check/size_count.tcl \
  > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }

.PHONY: size size-cases

# The layouts are read where they lie and never named as prerequisites, so
# that a count never starts a flow stage; a missing database fails the listing.
# SIZE_FLAGS='--record runs/sizes.rst' renews the committed table.
size: $(SIZE_HIER)
	@mkdir -p $(SIZE_OUT)/layout
	@for stage in place route final; do \
	  $(call size_dump,$(PART)/$$stage.odb,$(SIZE_OUT)/layout/txs_part_$$stage.tsv); \
	  $(call size_dump,$(TOP)/$$stage.odb,$(SIZE_OUT)/layout/txs_top_$$stage.tsv); \
	done
	@python3 flow/check/size_report.py $(SIZE_ARGS) $(SIZE_FLAGS)

# Bad inputs, each of which the count must reject; they reuse the inputs of
# the last count, with one of them swapped
size-cases:
	@SIZE_ARGS="$(SIZE_ARGS)" SIZE_OUT=$(SIZE_OUT) PART=$(PART) bash flow/check/size_cases.sh

# Synthesize the partition with its hierarchy kept, optimised across the
# module borders or built module by module
$(SIZE_OUT)/txs_part_%/synth.v: $(PART_RTL) $(SYNTH_HIER_SCRIPT) $(PART_SDC_FILES)
	@mkdir -p $(@D)
	@echo "size: synthesis of txs_part with the hierarchy kept ($*)"
	@SYNTH_HIERARCHY=$* $(call run_synth,txs_part,$(@D),$(PART_RTL),$(PART_SDC),rst,$(KIT_LIB_SS) \
	  $(PART_MACRO_LIB),$(SYNTH_LEF),$(SYNTH_HIER_SCRIPT)) > $(@D)/synth.log 2>&1 \
	  || { tail -5 $(@D)/synth.log; exit 1; }

# The top needs the partition's timing view, which the partition's flow or
# the top's provisional abstract writes
$(SIZE_OUT)/txs_top_borders/synth.v: KIT_DONT_USE := $(TOP_DONT_USE)
$(SIZE_OUT)/txs_top_borders/synth.v: $(TOP_RTL) $(SYNTH_HIER_SCRIPT) $(TOP_SDC)
	@test -f $(TOP_PART_LIB) || { echo "size: no timing view of the partition at $(TOP_PART_LIB)"; exit 1; }
	@mkdir -p $(@D)
	@echo "size: synthesis of txs_top with the hierarchy kept (borders)"
	@SYNTH_HIERARCHY=borders $(call run_synth,txs_top,$(@D),$(TOP_RTL),$(TOP_SDC),rst_n,$(KIT_LIB_SS) \
	  $(TOP_MACRO_LIB),$(SIZE_TOP_LEF),$(SYNTH_HIER_SCRIPT)) > $(@D)/synth.log 2>&1 \
	  || { tail -5 $(@D)/synth.log; exit 1; }
