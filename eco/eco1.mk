# Functional ECO 1 of the top: the register engine stays armed through an abort

ECO1 := build/txs_top_eco1
ECO1_SRC := $(ECO1)/src

# Patches of the frozen RTL and bench, applied in this order to a copy
ECO1_RTL_PATCH := eco/eco1_rtl.patch
ECO1_TB_PATCH := eco/eco1_tb.patch
ECO1_PATCHES := $(ECO1_RTL_PATCH) $(wildcard $(ECO1_TB_PATCH))

.PHONY: eco1-sources

# Copy the frozen RTL and bench and patch the copy. A patch that does not
# apply exactly stops the build. Files are replaced only where their content
# changes, so that the stages after them restart only then.
eco1-sources:
	@rm -rf $(ECO1)/src.new && mkdir -p $(ECO1)/src.new
	@cp -r rtl tb $(ECO1)/src.new/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -d $(ECO1)/src.new -p1 --forward --batch --no-backup-if-mismatch < $$patch \
	    || { echo "eco1: $$patch does not apply to the frozen sources"; exit 1; }; \
	done
	@if [ -n "$$(find $(ECO1)/src.new -name '*.rej' -o -name '*.orig')" ]; then \
	  echo "eco1: a patch left rejected hunks"; exit 1; fi
	@mkdir -p $(ECO1_SRC)
	@rsync -rc --delete $(ECO1)/src.new/ $(ECO1_SRC)/
	@rm -rf $(ECO1)/src.new

# Synthesis of the patched top, with the frozen top's settings and views
ECO1_RTL = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(TOP_RTL))

.PHONY: eco1-synth
eco1-synth: $(ECO1)/synth.v

$(ECO1)/stamps/synth: eco1-sources FORCE
	$(call stamp,$(ECO1_RTL) $(SYNTH_SCRIPT) $(TOP_SDC) $(TOP_PART_LEF) $(TOP_PART_LIB),SYNTH_VERSION KIT_VTS TOP_DONT_USE)

$(ECO1)/synth.v: KIT_DONT_USE := $(TOP_DONT_USE)
$(ECO1)/synth.v: $(ECO1)/stamps/synth
	@mkdir -p $(ECO1)/logs
	@echo "synth: txs_top with ECO 1"
	@$(call run_synth,txs_top,$(ECO1)/synth,$(ECO1_RTL),$(TOP_SDC),rst_n,$(KIT_LIB_SS) $(TOP_MACRO_LIB),$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(TOP_MACRO_LEF)) \
	  > $(ECO1)/logs/synth.log 2>&1 || { tail -5 $(ECO1)/logs/synth.log; exit 1; }
	@cp $(ECO1)/synth/synth.v $@

# The patch: the endpoints whose logic the patched RTL changes, found by
# simulating the routed netlist and the patched one on random words, and
# the patched netlist's cells that drive them
.PHONY: eco1-patch eco1-layout eco1-gds eco1-views eco1-picture eco1
eco1-patch: $(ECO1)/patch.txt

$(ECO1)/stamps/patch: $(ECO1)/synth.v FORCE
	$(call stamp,$< $(TOP)/final.v flow/eco/patch.py $(TOP_MACRO_LEF))

$(ECO1)/patch.txt: $(ECO1)/stamps/patch
	@echo "patch: txs_top with ECO 1"
	@python3 flow/eco/patch.py $(TOP)/final.v $(ECO1)/synth.v --liberty $(KIT_LIB_SS) --lef $(TOP_MACRO_LEF) \
	  --ignore 'scan_out*' --out $@ | tee $(ECO1)/logs/patch.log

# The ECO's layout stage on the release database: place and route the
# patch, fill, and write the database, DEF and netlist
eco1_env = $(top_env) FLOW_OUT=$(ECO1) ECO_PATCH=$(ECO1)/patch.txt

$(ECO1)/stamps/layout: $(ECO1)/patch.txt $(TOP)/final.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/top/eco1.tcl flow/common/eco.tcl flow/top/timing.tcl $(TOP_PNR_INPUTS) \
	  $(TOP_CORNER_LIBS),PNR_VERSION TOP_MIN_SIGNAL_LAYER TOP_MAX_LAYER TOP_CLOCK_LAYERS TOP_ROUTE_ITERATIONS \
	  TOP_ROUTE_TIME_LIMIT TOP_FILLERS)

$(ECO1)/final.odb: $(ECO1)/stamps/layout
	@mkdir -p $(ECO1)/logs
	@cp $(TOP)/final.odb $(ECO1)/start.odb
	@echo "layout: txs_top with ECO 1"
	@$(eco1_env) $(call run_pnr,flow/top/eco1.tcl) > $(ECO1)/logs/layout.log 2>&1 \
	  || { tail -20 $(ECO1)/logs/layout.log; exit 1; }
	@sed -n '/^router markers/,$$p' $(ECO1)/logs/layout.log | head -30

$(ECO1)/final.def $(ECO1)/final.v: $(ECO1)/final.odb

eco1-layout: $(ECO1)/final.odb

# GDS of the ECO top, with the routed partition merged in
$(ECO1)/final.gds: $(ECO1)/final.def flow/common/gds.py $(wildcard $(TOP_PART_GDS))
	@echo "gds: txs_top with ECO 1"
	@QT_QPA_PLATFORM=offscreen klayout -zz -rd layout=$< -rd out=$@ -rd tech=$(KIT_LAYER_TECH) \
	  -rd lef='$(TOP_CHECK_LEF)' -rd gds='$(KIT_GDS) $(TOP_PART_GDS)' \
	  -rd allow_empty='$(TOP_GDS_EMPTY)' -r flow/common/gds.py > $(ECO1)/logs/gds.log 2>&1 \
	  && test -f $@ || { tail -5 $(ECO1)/logs/gds.log; echo "gds: no $@ written"; exit 1; }
	@tail -3 $(ECO1)/logs/gds.log

eco1-gds: $(ECO1)/final.gds

# Hand-off views of the ECO top: for each corner, in a session of its own,
# the Liberty view and the SPEF, then the LEF, constraints, netlist and GDS
ECO1_VIEWS := $(ECO1)/views
$(ECO1_VIEWS)/txs_top.lef: $(ECO1)/final.odb flow/top/views.tcl $(call sdc_tree,$(TOP_VIEWS_SDC)) $(SDC_HELPER) \
  $(TOP_MACRO_LIB) $(TOP_CORNER_LIBS) $(foreach corner,ss tt ff,$(PART_VIEWS)/txs_part_$(corner).lib) \
  $(wildcard $(FLOW_HOOKS)/abstract_handoff.tcl)
	@for corner in SS TT FF; do \
	  echo "views: txs_top with ECO 1 at $$corner"; \
	  FLOW_CORNER=$$corner FLOW_VIEWS=$(ECO1_VIEWS) FLOW_VIEWS_SDC=$(TOP_VIEWS_SDC) $(eco1_env) \
	    $(call run_pnr,flow/top/views.tcl) > $(ECO1)/logs/views_$$corner.log 2>&1 \
	    || { tail -5 $(ECO1)/logs/views_$$corner.log; exit 1; }; \
	done

$(ECO1_VIEWS)/txs_top.v: $(ECO1_VIEWS)/txs_top.lef $(ECO1)/final.v $(ECO1)/final.gds
	@cp $(ECO1)/final.v $@
	@cp $(ECO1)/final.gds $(ECO1_VIEWS)/txs_top.gds
	@ls $(ECO1_VIEWS)

$(foreach corner,ss tt ff,$(ECO1_VIEWS)/txs_top_$(corner).lib $(ECO1_VIEWS)/txs_top_$(corner).spef) \
  $(ECO1_VIEWS)/txs_top.sdc: $(ECO1_VIEWS)/txs_top.lef

# Clock report of the ECO top, as the frozen top's
$(ECO1)/reports/clock_final.rpt: $(ECO1)/final.odb flow/top/clock_report.tcl flow/top/timing.tcl
	@echo "clock report: txs_top with ECO 1"
	@FLOW_STAGE=final $(eco1_env) $(call run_pnr,flow/top/clock_report.tcl) > $(ECO1)/logs/clock_final.log 2>&1 \
	  || { sed -n '/^clock report/,$$p' $(ECO1)/logs/clock_final.log; exit 1; }
	@cat $@

# Picture of the ECO top from its GDS, as the frozen top's
$(ECO1)/images/merged.png: $(ECO1)/final.gds $(ECO1)/final.def flow/common/picture.py
	@mkdir -p $(dir $@)
	@echo "picture: txs_top with ECO 1"
	@QT_QPA_PLATFORM=offscreen klayout -zz -rd gds=$(ECO1)/final.gds -rd def=$(ECO1)/final.def \
	  -rd lef='$(PART_MACRO_LEF) $(foreach macro,$(TOP_MACROS),$(KIT_DIR)/lef/$(macro).lef)' \
	  -rd clock=$(TOP_HTREE_PREFIX)_ -rd out=$@ -rd pixels=800 -r flow/common/picture.py \
	  > $(ECO1)/logs/picture.log 2>&1 || { tail -5 $(ECO1)/logs/picture.log; exit 1; }

eco1-views: $(ECO1_VIEWS)/txs_top.v $(ECO1)/reports/clock_final.rpt
eco1-picture: $(ECO1)/images/merged.png
eco1: eco1-gds eco1-views eco1-picture

# Project checks of the ECO top with the four partitions, in a folder of
# their own
ECO1_CHECK_OUT := build/checks_eco1
.PHONY: eco1-checks eco1-equiv-final eco1-scan eco1-reset
eco1-checks:
	$(MAKE) checks CHECK_TOP_DIR=$(ECO1) CHECK_OUT=$(ECO1_CHECK_OUT)

# Equivalence of the ECO's final netlist with the patched RTL, charge
# products first, as for the frozen levels
eco1-equiv-final: $(ECO1)/final.v
	@$(call equiv_final,top,txs_top,$(ECO1_RTL),$(ECO1)/final.v,$(ECO1)/synth/stages,$(ECO1)/equiv_final,$(KIT_LIB_SS) $(TOP_MACRO_LIB),$(EQUIV_TOP_JOB))

# Scan shift through every chain of the ECO netlist, and the four-state
# reset simulation of the patched RTL
eco1-scan: $(ECO1)/final.v
	SCAN_OUT=build/scan_shift/top_eco1 bash tests/scan_shift/run.sh top $(ECO1)/final.v $(PART)/final.v

eco1-reset: eco1-sources
	RESET_X_RTL=$(ECO1_SRC)/rtl bash tests/reset_x/run.sh

# Register requests after each reset with jittered synchronizers, on the
# patched copy, and on the frozen RTL, which must fail
.PHONY: eco1-reg-reset eco1-reg-reset-frozen
eco1-reg-reset: eco1-sources
	bash tests/reg_reset/run.sh

eco1-reg-reset-frozen: eco1-sources
	@if bash tests/reg_reset/run.sh --frozen > build/reg_reset_frozen.log 2>&1; then \
	  tail -3 build/reg_reset_frozen.log; echo "reg_reset: the frozen RTL passed, so the test misses the lock-up"; exit 1; fi
	@grep -c 'BENCH FAIL' build/reg_reset_frozen.log | sed 's/^/reg_reset: frozen RTL rejected, BENCH FAIL lines: /'
