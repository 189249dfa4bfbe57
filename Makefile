# Menkent-TXS build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := part
.DELETE_ON_ERROR:

export THREADS ?= 4

# Sources of a design, in the order of its description
design_files = $(shell python3 -c 'import glob, json, sys; \
  print(" ".join(f for p in json.load(open(sys.argv[1]))["files"] for f in (sorted(glob.glob(p)) or [p])))' $(1))

# Kit views
export KIT_DIR := $(FLOW_HOME)/platforms/asap7
export KIT_VTS ?= LVT SLVT
export KIT_TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
export KIT_CELL_LEF := $(foreach vt,L SL R,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
kit_libs = $(foreach vt,$(KIT_VTS),$(addprefix $(KIT_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib))
export KIT_LIB_SS := $(call kit_libs,SS)
export KIT_LIB_TT := $(call kit_libs,TT)
export KIT_LIB_FF := $(call kit_libs,FF)
export KIT_GDS := $(foreach vt,L SL R,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export KIT_LAYER_TECH := $(KIT_DIR)/KLayout/asap7.lyt
export KIT_RCX := $(KIT_DIR)/rcx_patterns.rules
export KIT_RC := $(KIT_DIR)/setRC.tcl
export KIT_TRACKS := $(KIT_DIR)/openRoad/make_tracks.tcl
export KIT_SITE := asap7sc7p5t
SYNTH_LEF := $(KIT_TECH_LEF) $(filter-out %_R_1x_220121a.lef,$(KIT_CELL_LEF))

# Cells that no step may use: sub-unit sizes, scan and gate cells (placed on purpose
# only) and flops without a scan twin
export KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

# The one exception to that list. The reset synchronizers (txs_reset_sync) and
# the core's port flops that must clear as soon as rst_n falls (dec_valid,
# db0_ready, db1_ready) need an asynchronous clear, and DFFASRHQNx1, the kit's
# only flop with one, has no scan twin. Synthesis of the top may use it in these
# instances, and any other instance of it stops the floorplan. The scan swap
# puts a scan multiplexer in front of the port flops (ASYNC_SCAN_INSTS), whose
# clear test mode holds off, and leaves the synchronizers, which test mode
# bypasses, off the chains.
export ASYNC_FLOP := DFFASRHQNx1*
export ASYNC_SCAN_INSTS := u_dec_out.dec_valid* u_db_intake.db0_ready* u_db_intake.db1_ready*
export ASYNC_FLOP_INSTS := u_core_reset_sync.* u_port_reset_sync.* u_core_live_sync.* $(ASYNC_SCAN_INSTS)
KIT_DONT_USE_ASYNC := $(filter-out $(ASYNC_FLOP),$(KIT_DONT_USE))

# Partition
PART ?= build/txs_part
export PART_SDC ?= constraints/txs_part_flow.sdc
export PART_VIEWS_SDC ?= constraints/txs_part_views.sdc
export PART_MACROS := fakeram_256x128 fakeregfile_64x64 fakeram7_256x32
export PART_MACRO_LEF := $(foreach macro,$(PART_MACROS),$(KIT_DIR)/lef/$(macro).lef)
export PART_MACRO_LIB := $(foreach macro,$(PART_MACROS),$(KIT_DIR)/lib/NLDM/$(macro).lib)
PART_RTL ?= $(call design_files,designs/txs_part.json)

include tools/tools.mk
include flow/part/settings.mk
-include flow/top/top.mk
include flow/check/checks.mk
include flow/check/size.mk
include flow/check/sweep.mk
include flow/power/power.mk

export $(LAYER_SETTINGS) $(FLOORPLAN_SETTINGS) $(PDN_SETTINGS) $(GLOBAL_SETTINGS) $(PLACE_SETTINGS) \
  $(CTS_SETTINGS) $(GROUTE_SETTINGS) $(ROUTE_SETTINGS) $(ECO_SETTINGS) $(FINAL_SETTINGS) $(REPORT_SETTINGS)

# Write a content stamp of files and settings; its date moves only with its content
define stamp
@mkdir -p $(dir $@)
@{ md5sum $(1); $(foreach name,$(2),echo '$(name)=$($(name))';) } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

COMMON_TCL := $(filter-out flow/common/image.tcl,$(sort $(wildcard flow/common/*.tcl)))
SDC_HELPER := /opt/signoff/sdc.tcl

# An SDC with the files that it sources from its own folder, to any depth
sdc_tree = $(1) $(foreach file,$(filter-out $(1),$(addprefix $(dir $(1)), \
  $(shell grep -ho '[A-Za-z0-9_]*\.sdc' $(1) 2>/dev/null))),$(call sdc_tree,$(file)))
PART_SDC_FILES := $(sort $(call sdc_tree,$(PART_SDC)))

# A stage's script with the shared scripts that it sources, its tool hooks and the constraints
part_scripts = flow/part/$(1).tcl $(shell grep -o 'flow/common/[a-z_]*\.tcl' flow/part/$(1).tcl) \
  $(wildcard $(FLOW_HOOKS)/$(1)_*.tcl) $(PART_SDC_FILES)

PART_STAGES := place cts groute route final
export PART_VIEWS := $(PART)/views

.PHONY: part part-synth part-floorplan part-pdn part-global part-place part-cts part-groute \
  part-route part-eco part-final part-gds part-report part-reports part-image part-picture part-abstract part-views \
  part-signoff part-equiv part-equiv-case ci-flow ci-equiv clean-part FORCE

part: part-reports part-image part-gds part-abstract part-views
part-synth: $(PART)/synth.v
part-floorplan: $(PART)/floorplan.odb
part-pdn: $(PART)/pdn.odb
part-global: $(PART)/global.odb
part-place: $(PART)/place.odb
part-cts: $(PART)/cts.odb
part-groute: $(PART)/groute.odb
part-route: $(PART)/route.odb
part-eco: $(PART)/eco.odb
part-final: $(PART)/final.odb
part-gds: $(PART)/final.gds
part-image: $(PART)/images/place.png
part-picture: $(PART)/images/routed.png
part-abstract: $(PART)/abstract/txs_part.lef
part-views: $(PART_VIEWS)/txs_part.v

# Synthesis
$(PART)/stamps/synth: FORCE
	$(call stamp,$(PART_RTL) $(SYNTH_SCRIPT) $(PART_SDC_FILES),SYNTH_VERSION KIT_VTS KIT_DONT_USE)

$(PART)/synth.v: $(PART)/stamps/synth
	@mkdir -p $(PART)/logs
	@echo "synth: txs_part"
	@$(call run_synth,txs_part,$(PART)/synth,$(PART_RTL),$(PART_SDC),rst,$(KIT_LIB_SS) $(PART_MACRO_LIB),$(SYNTH_LEF)) \
	  > $(PART)/logs/synth.log 2>&1 && echo "synth: $$SECONDS s" | tee -a $(PART)/logs/times.log
	@cp $(PART)/synth/synth.v $@

# Layout stages; each restarts when the content of its inputs changes
part_env = FLOW_DESIGN=txs_part FLOW_OUT=$(PART) FLOW_SDC=$(PART_SDC) FLOW_CLOCK_LAYER=$(PART_CLOCK_LAYER) \
  FLOW_MACRO_LEF='$(PART_MACRO_LEF)' FLOW_MACRO_LIB='$(PART_MACRO_LIB)'
layout_stage = mkdir -p $(PART)/logs && $(part_env) $(call run_pnr,flow/part/$(1).tcl) > $(PART)/logs/$(1).log 2>&1 && \
  echo "$(1): $$SECONDS s" | tee -a $(PART)/logs/times.log

$(PART)/stamps/floorplan: $(PART)/synth.v FORCE
	$(call stamp,$< $(call part_scripts,floorplan),PNR_VERSION $(FLOORPLAN_SETTINGS))

$(PART)/floorplan.odb: $(PART)/stamps/floorplan
	@echo "floorplan: txs_part"
	@$(call layout_stage,floorplan)

$(PART)/stamps/pdn: $(PART)/floorplan.odb FORCE
	$(call stamp,$< $(call part_scripts,pdn),PNR_VERSION $(PDN_SETTINGS))

$(PART)/pdn.odb: $(PART)/stamps/pdn
	@echo "pdn: txs_part"
	@$(call layout_stage,pdn)

$(PART)/stamps/global: $(PART)/pdn.odb FORCE
	$(call stamp,$< $(call part_scripts,global),PNR_VERSION $(GLOBAL_SETTINGS))

$(PART)/global.odb: $(PART)/stamps/global
	@echo "global: txs_part"
	@$(call layout_stage,global)

$(PART)/stamps/place: $(PART)/global.odb FORCE
	$(call stamp,$< $(call part_scripts,place),PNR_VERSION $(PLACE_SETTINGS))

$(PART)/place.odb: $(PART)/stamps/place
	@echo "place: txs_part"
	@$(call layout_stage,place)

$(PART)/stamps/cts: $(PART)/place.odb FORCE
	$(call stamp,$< $(call part_scripts,cts),PNR_VERSION $(CTS_SETTINGS))

$(PART)/cts.odb: $(PART)/stamps/cts
	@echo "cts: txs_part"
	@$(call layout_stage,cts)

$(PART)/stamps/groute: $(PART)/cts.odb FORCE
	$(call stamp,$< $(call part_scripts,groute),PNR_VERSION $(GROUTE_SETTINGS))

$(PART)/groute.odb: $(PART)/stamps/groute
	@echo "groute: txs_part"
	@$(call layout_stage,groute)

$(PART)/stamps/route: $(PART)/groute.odb FORCE
	$(call stamp,$< $(call part_scripts,route),PNR_VERSION $(ROUTE_SETTINGS))

$(PART)/route.odb: $(PART)/stamps/route
	@echo "route: txs_part"
	@$(call layout_stage,route)

$(PART)/stamps/eco: $(PART)/route.odb FORCE
	$(call stamp,$< $(call part_scripts,eco),PNR_VERSION $(ECO_SETTINGS))

$(PART)/eco.odb: $(PART)/stamps/eco
	@echo "eco: txs_part"
	@$(call layout_stage,eco)

$(PART)/stamps/final: $(PART)/eco.odb FORCE
	$(call stamp,$< $(call part_scripts,final),PNR_VERSION $(FINAL_SETTINGS))

$(PART)/final.odb: $(PART)/stamps/final
	@echo "final: txs_part"
	@$(call layout_stage,final)

$(PART)/final.def $(PART)/final.v: $(PART)/final.odb

# Report each stage: timing at the slow and fast corners, size, overflow or
# router markers, hold buffers and the clock tree
.PRECIOUS: $(PART)/stamps/report_%
$(PART)/stamps/report_%: $(PART)/%.odb FORCE
	$(call stamp,$< $(call part_scripts,report),PNR_VERSION $(REPORT_SETTINGS))

$(PART)/reports/%.rpt: $(PART)/stamps/report_%
	@echo "report: txs_part after $*"
	@mkdir -p $(PART)/logs
	@FLOW_STAGE=$* $(part_env) $(call run_pnr,flow/part/report.tcl) > $(PART)/logs/report_$*.log 2>&1
	@cat $@

# Fail where a stage leaves more SLVT cells than the limit allows
slvt_check = for report in $(1); do if grep -q "^SLVT share.*OVER" $$report; then \
  echo "report: $$report: SLVT share over $(PART_SLVT_LIMIT) %"; exit 1; fi; done

part-report: $(PART)/reports/place.rpt
	@$(call slvt_check,$^)

part-reports: $(foreach stage,$(PART_STAGES),$(PART)/reports/$(stage).rpt)
	@$(call slvt_check,$^)

# GDS of the routed partition, streamed by KLayout from the DEF with the kit's
# cells merged in; the memories have no layout and stay empty cells
$(PART)/final.gds: $(PART)/final.def flow/common/gds.py
	@echo "gds: txs_part"
	@QT_QPA_PLATFORM=offscreen klayout -zz -rd layout=$< -rd out=$@ -rd tech=$(KIT_LAYER_TECH) \
	  -rd lef='$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(PART_MACRO_LEF)' -rd gds='$(KIT_GDS)' \
	  -rd allow_empty='$(PART_GDS_EMPTY)' -r flow/common/gds.py > $(PART)/logs/gds.log 2>&1 \
	  || { tail -5 $(PART)/logs/gds.log; exit 1; }
	@tail -3 $(PART)/logs/gds.log

# Picture of the placed partition, drawn by OpenROAD from the DEF
$(PART)/images/place.png: $(PART)/place.odb flow/common/image.tcl
	@mkdir -p $(dir $@)
	@echo "image: txs_part"
	@$(part_env) FLOW_DEF=$(PART)/place.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/image.tcl > $(PART)/logs/image.log 2>&1

# Picture of the routed partition from its GDS, with the memories outlined
$(PART)/images/routed.png: $(PART)/final.gds flow/common/picture.py
	@mkdir -p $(dir $@) $(PART)/logs
	@echo "picture: txs_part"
	@QT_QPA_PLATFORM=offscreen klayout -zz -rd gds=$< -rd lef='$(PART_MACRO_LEF)' -rd out=$@ -rd pixels=600 \
	  -r flow/common/picture.py > $(PART)/logs/picture.log 2>&1 || { tail -5 $(PART)/logs/picture.log; exit 1; }

# Abstract and hand-off views of the routed partition: the LEF once, and for
# each corner, in a session of its own, the abstract's and the hand-off's
# Liberty views and the SPEF
PART_ABSTRACT_STAGE ?= final
views_env = FLOW_VIEWS_SDC=$(PART_VIEWS_SDC) FLOW_VIEWS_STAGE=$(PART_ABSTRACT_STAGE) FLOW_VIEWS=$(PART_VIEWS) $(part_env)
$(PART)/abstract/txs_part.lef: $(PART)/$(PART_ABSTRACT_STAGE).odb $(call part_scripts,abstract) \
  $(call sdc_tree,$(PART_VIEWS_SDC)) $(SDC_HELPER)
	@mkdir -p $(PART)/logs
	@for corner in SS TT FF; do \
	  echo "abstract: txs_part at $$corner"; \
	  FLOW_CORNER=$$corner $(views_env) $(call run_pnr,flow/part/abstract.tcl) \
	    > $(PART)/logs/abstract_$$corner.log 2>&1 || { tail -5 $(PART)/logs/abstract_$$corner.log; exit 1; }; \
	done

# The netlist beside the Liberty views, SPEF files and constraints that the abstract wrote
$(PART_VIEWS)/txs_part.v: $(PART)/abstract/txs_part.lef $(PART)/final.v
	@mkdir -p $(dir $@)
	@cp $(PART)/final.v $@
	@ls $(PART_VIEWS)

# Sign-off of the routed partition's timing, clocks and limits
part-signoff: $(PART)/final.gds
	signoff run signoff/txs_part.toml --only slack,electrical,clocks --out build/signoff/part_slack

# Continuous integration: the partition through global placement with its
# checks, and the equivalence of that netlist with the RTL
$(PART)/reports/checks.rpt: $(PART)/global.odb $(call part_scripts,checks)
	@echo "checks: txs_part"
	@{ $(call layout_stage,checks); } || { grep "^check" $(PART)/logs/checks.log; exit 1; }
	@cat $@

ci-flow: $(PART)/reports/checks.rpt

ci-equiv: $(PART)/global.v
	@$(call run_equiv,txs_part,$(PART_RTL),$(PART)/global.v,$(PART)/synth/stages,$(PART)/equiv,$(KIT_LIB_SS) $(PART_MACRO_LIB))

$(PART)/global.v: $(PART)/global.odb

# Equivalence of the placed and repaired netlist
part-equiv: $(PART)/place.odb
	@$(call run_equiv,txs_part,$(PART_RTL),$(PART)/place.v,$(PART)/synth/stages,$(PART)/equiv_place,$(KIT_LIB_SS) $(PART_MACRO_LIB))

# Equivalence of the final netlists, after the ECO stage and fill. Each charge
# product is first cut out of the netlist and proved on its own against the
# charge function of the RTL's package, and then the whole netlist is proved. A
# difference in a product shows there in seconds, where the whole proof needs
# minutes to trace it through the partition's initialization or gives no answer
# at the top (r28), so the whole proof is not run after a product that fails. At
# the top the partition stays the cell of its abstract in the RTL and the
# netlist alike, since its own netlist has a proof of its own. Arguments: level,
# top, sources, netlist, synthesis stages, work folder, Liberty, job.
PRODUCT_TABLE := flow/check/products.tsv
PRODUCT_RTL := rtl/txs_pkg.sv flow/check/charge_units.sv
equiv_final = mkdir -p $(6) && python3 flow/check/product_cut.py $(1) $(4) $(PRODUCT_TABLE) $(6)/products \
    > $(6)/products.list; \
  status=0; \
  while read -u 3 register unit netlist; do \
    echo "equiv: product $$register of $(4)"; \
    $(call run_equiv,$$unit,$(PRODUCT_RTL),$$netlist,-,$(6)/products/$$register,$(7),$(EQUIV_UNIT_JOB)) || status=1; \
  done 3< $(6)/products.list; \
  if [ $$status -ne 0 ]; then echo "equiv: a product of $(4) failed its proof, so the whole proof is not run"; exit 1; fi; \
  $(call run_equiv,$(2),$(3),$(4),$(5),$(6),$(7),$(8))

.PHONY: top-equiv-final part-equiv-final equiv-final top-equiv-case equiv-bad-cases
part-equiv-final: $(PART)/final.v
	@$(call equiv_final,part,txs_part,$(PART_RTL),$(PART)/final.v,$(PART)/synth/stages,$(PART)/equiv_final,$(KIT_LIB_SS) $(PART_MACRO_LIB))

top-equiv-final: $(TOP)/final.v
	@$(call equiv_final,top,txs_top,$(TOP_RTL),$(TOP)/final.v,$(TOP)/synth/stages,$(TOP)/equiv_final,$(KIT_LIB_SS) $(TOP_MACRO_LIB),$(EQUIV_TOP_JOB))

equiv-final: part-equiv-final top-equiv-final

# The same proofs of another netlist, for the bad cases in tests/cases. The
# top's case may take the RTL from a copy of rtl/ in EQUIV_CASE_SRC.
EQUIV_CASE_DIR ?= $(PART)/equiv_case
EQUIV_CASE_SRC ?= rtl
part-equiv-case:
	@$(call equiv_final,part,txs_part,$(PART_RTL),$(EQUIV_NETLIST),$(PART)/synth/stages,$(EQUIV_CASE_DIR),$(KIT_LIB_SS) $(PART_MACRO_LIB))

top-equiv-case:
	@$(call equiv_final,top,txs_top,$(patsubst rtl/%,$(EQUIV_CASE_SRC)/%,$(TOP_RTL)),$(EQUIV_NETLIST),$(TOP)/synth/stages,$(EQUIV_CASE_DIR),$(KIT_LIB_SS) $(TOP_MACRO_LIB),$(EQUIV_TOP_JOB))

# Bad netlists, each of which the equivalence check must find not
# equivalent: an inverted gate after global placement, an inverted gate of a
# charge product in each final netlist, and the top's final netlist against
# the RTL with the disarm fault. The budget is doubled because the first case
# is traced only after 735 to 784 s (r28).
equiv-bad-cases: export EQUIV_BUDGET := 1800
equiv-bad-cases:
	@failed=0; \
	  for bad_case in "equiv_bad.sh" "equiv_bad_product.sh part" "equiv_bad_product.sh top" "equiv_bad_disarm.sh"; do \
	    echo "equiv bad case: $$bad_case"; \
	    bash tests/cases/$$bad_case || failed=$$((failed + 1)); \
	  done; \
	  echo "equiv bad cases: $$((4 - failed)) passed, $$failed failed"; \
	  [ $$failed -eq 0 ]

clean-part:
	rm -rf $(PART)/synth $(PART)/stamps $(PART)/logs $(PART)/reports $(PART)/images \
	  $(PART)/abstract $(PART)/views $(PART)/equiv $(PART)/equiv_place $(PART)/equiv_case $(PART)/equiv_bad \
	  $(PART)/equiv_final $(PART)/equiv_bad_product $(PART)/*.odb $(PART)/*.def \
	  $(PART)/*.v $(PART)/*.spef $(PART)/*.gds

# Register requests after each reset with jittered synchronizers, on the RTL
# and on a copy with finding E1 put back. The second target passes only when
# the test rejects that copy with failing checks of its own.
REG_RESET_FAULT := tests/faults/reg_reset_disarm.patch
.PHONY: reg-reset reg-reset-fault
reg-reset:
	bash tests/reg_reset/run.sh

reg-reset-fault:
	@mkdir -p build/reg_reset
	@status=0; bash tests/reg_reset/run.sh --fault $(REG_RESET_FAULT) > build/reg_reset/fault.log 2>&1 || status=$$?; \
	  failures=$$(grep -c 'BENCH FAIL' build/reg_reset/fault.log || true); \
	  tail -2 build/reg_reset/fault.log; \
	  if [ $$status -ne 1 ] || [ $$failures -eq 0 ]; then \
	    echo "reg_reset: $(REG_RESET_FAULT) was not rejected (exit $$status, $$failures BENCH FAIL lines)"; exit 1; fi; \
	  echo "reg_reset: $(REG_RESET_FAULT) rejected with $$failures BENCH FAIL lines"

# Whole sign-off: every level to GDS, the sign-off command at each level, and
# the project's own checks of what it does not measure
.PHONY: signoff views
# The top's targets run in a make of their own once the partition is built,
# because this make chose the partition's views (the abstract or the
# provisional ones) when it read the top's settings, before the abstract
# existed on a clean checkout.
views: part-abstract part-views part-gds part-picture
	$(MAKE) views-top picture-top

# Every step runs whatever the one before gave, and the target fails at the
# end if any did. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
# Hold each sign-off run to 8 cores. The faults check builds one bench for
# each fault at once, about 4 GB each, and with the 15 cores of the build
# machine its 11 builds ran the 47 GB out of memory (run r51).
SIGNOFF_JOBS ?= 8
signoff: part part-abstract part-views part-gds part-picture
	$(MAKE) top gds-top views-top picture-top
	@failed=""; \
	  signoff run signoff/txs_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/txs_part || failed="$$failed txs_part"; \
	  signoff run signoff/txs_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/txs_top || failed="$$failed txs_top"; \
	  bash tests/scan_shift/run.sh part $(PART)/final.v || failed="$$failed scan_part"; \
	  bash tests/scan_shift/run.sh top $(TOP)/final.v $(PART)/final.v || failed="$$failed scan_top"; \
	  bash tests/reset_x/run.sh || failed="$$failed reset_x"; \
	  $(MAKE) reg-reset || failed="$$failed reg_reset"; \
	  bash tests/reg_race/run.sh || failed="$$failed reg_race"; \
	  $(MAKE) check-part check-top checks || failed="$$failed checks"; \
	  $(MAKE) part-equiv-final || failed="$$failed equiv_part"; \
	  $(MAKE) top-equiv-final || failed="$$failed equiv_top"; \
	  $(MAKE) abstract-compare abstract-cases || failed="$$failed abstract"; \
	  $(MAKE) power-breakdown || failed="$$failed power_breakdown"; \
	  if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	  echo "signoff: every step ended without failure"

# Worst path of each sign-off and flat timing report, for the run records
WORST_PATHS ?= build/worst_paths.txt
.PHONY: worst-paths
worst-paths:
	python3 flow/handoff/worst_paths.py --out $(WORST_PATHS) \
	  --title "partition setup, func, SS (sign-off)" --report build/signoff/txs_part/timing/func/SS/setup.rpt \
	  --title "partition hold, func, FF (sign-off)" --report build/signoff/txs_part/timing/func/FF/hold.rpt \
	  --title "top setup, func, SS (sign-off)" --report build/signoff/txs_top/timing/func/SS/setup.rpt \
	  --title "top hold, func, FF (sign-off)" --report build/signoff/txs_top/timing/func/FF/hold.rpt \
	  --title "flat setup, SS" --report $(CHECK_OUT)/flat/flat_setup_paths_ss.rpt \
	  --title "flat hold, SS" --report $(CHECK_OUT)/flat/flat_hold_paths_ss.rpt \
	  --title "flat hold, FF" --report $(CHECK_OUT)/flat/flat_hold_paths_ff.rpt

# Patch of the routed top for a functional ECO: the endpoints whose logic a
# netlist synthesized from the changed RTL ($(ECO_TOP)/synth.v) changes,
# found by simulating it and the routed netlist on the same random words, and
# the cells of that netlist that drive them. The ECO's own layout stage
# places and routes the cells that the patch lists.
ECO_CELL_PREFIX ?= eco_
.PHONY: eco-patch
eco-patch:
	@test -f "$(ECO_TOP)/synth.v" || { echo "eco-patch: give ECO_TOP, a folder with the netlist of the changed RTL"; exit 1; }
	python3 flow/eco/patch.py $(TOP)/final.v $(ECO_TOP)/synth.v --liberty $(KIT_LIB_SS) --lef $(TOP_MACRO_LEF) \
	  --ignore 'scan_out*' --prefix $(ECO_CELL_PREFIX) --out $(ECO_TOP)/patch.txt | tee $(ECO_TOP)/patch.log

# Hand-off to chip integration, after the views that it collects
include flow/handoff/handoff.mk
