# Top level flow

TOP := build/txs_top
TOP_VIEWS := $(TOP)/views
TOP_VIEWS_SDC := constraints/txs_top_views.sdc
export TOP_SDC ?= constraints/txs_top_flow.sdc
TOP_RTL ?= rtl/txs_pkg.sv rtl/top_pkg.sv $(filter-out rtl/top_pkg.sv,$(sort $(wildcard rtl/top_*.sv))) \
  rtl/txs_top.sv rtl/txs_clock_gate.sv rtl/txs_reset_sync.sv rtl/txs_sync.sv rtl/txs_rf_128x64.sv

# Free the kit's asynchronous flop, which the reset synchronizers need
TOP_DONT_USE := $(KIT_DONT_USE_ASYNC)

# Take the partition's own abstract once its flow has written one, and a
# provisional abstract of the planned outline until then. The top never
# builds the partition's views itself, so only the provisional ones are
# prerequisites, and the stamps follow the content of either. TOP_PROVISIONAL=1
# keeps the provisional abstract, to compare a layout with the planned outline.
# A corner that the partition has no view of is timed with its slow view.
TOP_PART_ABSTRACT := $(PART)/abstract
ifneq ($(if $(TOP_PROVISIONAL),,$(wildcard $(TOP_PART_ABSTRACT)/txs_part.lef)),)
TOP_PART_LEF := $(TOP_PART_ABSTRACT)/txs_part.lef
TOP_PART_LIB := $(firstword $(wildcard $(TOP_PART_ABSTRACT)/txs_part*[sS][sS]*.lib))
TOP_PART_LIB_FF := $(firstword $(wildcard $(TOP_PART_ABSTRACT)/txs_part*[fF][fF]*.lib) $(TOP_PART_LIB))
TOP_PART_LIB_TT := $(firstword $(wildcard $(TOP_PART_ABSTRACT)/txs_part*[tT][tT]*.lib) $(TOP_PART_LIB))
TOP_PART_VIEWS :=
else
TOP_PART_LEF := $(TOP)/provisional/txs_part.lef
TOP_PART_LIB := $(TOP)/provisional/txs_part_SS.lib
TOP_PART_LIB_FF := $(TOP_PART_LIB)
TOP_PART_LIB_TT := $(TOP_PART_LIB)
TOP_PART_VIEWS := $(TOP_PART_LEF) $(TOP_PART_LIB)
endif
# The provisional outline is the partition's die: its fixed core size with
# the core margin on each side.
TOP_PART_WIDTH ?= $(shell python3 -c 'print(round($(word 1,$(PART_CORE_SIZE)) + 2 * $(PART_CORE_MARGIN), 3))')
TOP_PART_HEIGHT ?= $(shell python3 -c 'print(round($(word 2,$(PART_CORE_SIZE)) + 2 * $(PART_CORE_MARGIN), 3))')

export TOP_MACROS := fakeregfile_128x64
TOP_MACRO_LEF := $(foreach macro,$(TOP_MACROS),$(KIT_DIR)/lef/$(macro).lef) $(TOP_PART_LEF)
TOP_MACRO_LIB := $(foreach macro,$(TOP_MACROS),$(KIT_DIR)/lib/NLDM/$(macro).lib) $(TOP_PART_LIB)
TOP_MACRO_LIB_TT := $(foreach macro,$(TOP_MACROS),$(KIT_DIR)/lib/NLDM/$(macro).lib) $(TOP_PART_LIB_TT)
TOP_MACRO_LIB_FF := $(foreach macro,$(TOP_MACROS),$(KIT_DIR)/lib/NLDM/$(macro).lib) $(TOP_PART_LIB_FF)
KIT_LIB_TT ?= $(call kit_libs,TT)
TOP_CORNER_LIBS := $(TOP_PART_LIB_TT) $(TOP_PART_LIB_FF)
KIT_GDS ?= $(foreach vt,L SL R,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LAYER_TECH ?= $(KIT_DIR)/KLayout/asap7.lyt
export KIT_RCX ?= $(KIT_DIR)/rcx_patterns.rules
TOP_CHECK_LEF := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(TOP_MACRO_LEF)

# Floorplan
# A spine of top logic runs between two columns of partitions and is sized for
# 52% utilization over its whole height. The margins and the channel stay
# under 12 um.
export TOP_PART_MASTER := txs_part
export TOP_PART_ORDER := u_part0 u_part1 u_part2 u_part3
export TOP_UTILIZATION := 0.52
export TOP_ASPECT := 1.2
export TOP_MARGIN := 6.0
export TOP_CHANNEL := 10.0
export TOP_PART_HALO := 1.08
export TOP_MACRO_HALO := 1.08
export TOP_TAP_CELL := TAPCELL_ASAP7_75t_R
export TOP_TAP_DISTANCE := 25
export TOP_SCAN_ENABLE := scan_en
export TOP_PIN_LAYER := M5
export TOP_PIN_TRACKS := 2
export TOP_PIN_ORDER := dec_valid dec_ready dec_data cpl_valid cpl_data \
  db0_valid db1_valid db0_ready db1_ready db0_data db1_data \
  reg_req reg_ack reg_write reg_addr reg_wdata reg_rdata \
  clk rst_n reg_clk reg_rst_n scan_en test_mode scan_in scan_out
export TOP_PIN_CENTRE := clk
export TOP_FOOT := u_dec_out.* u_cpl_lookup.port_data* u_db_intake.lane* u_reg_port.* u_*_sync.*
export TOP_STATIONS := u_outbound u_return
export TOP_REGION_UTILIZATION := 0.60
# The spine's width, and with it the die (440.484 x 369.9 um), fixed at RTL
# freeze at the size that the rule gave from the synthesized cell area
export TOP_SPINE_WIDTH := 16.956
export TOP_MIN_FREE_WIDTH := 4.0
TOP_FLOORPLAN_SETTINGS := TOP_PART_MASTER TOP_PART_ORDER TOP_UTILIZATION TOP_ASPECT TOP_MARGIN \
  TOP_CHANNEL TOP_PART_HALO TOP_MACRO_HALO TOP_TAP_CELL TOP_TAP_DISTANCE TOP_SCAN_ENABLE \
  TOP_PIN_LAYER TOP_PIN_TRACKS TOP_PIN_ORDER TOP_PIN_CENTRE TOP_FOOT TOP_STATIONS \
  TOP_REGION_UTILIZATION TOP_MIN_FREE_WIDTH TOP_SPINE_WIDTH

# Routing layers
# The top routes M1 to M7, signals from M2 up. M8 and M9 carry power.
export TOP_MIN_LAYER := M1
export TOP_MAX_LAYER := M7
export TOP_MIN_SIGNAL_LAYER := M2
TOP_LAYER_SETTINGS := TOP_MIN_LAYER TOP_MAX_LAYER TOP_MIN_SIGNAL_LAYER

# Power grid
# Rails and M5 straps cover the spine, and M8 and M9 straps the whole die. The
# M8 straps reach the partitions' M5 supply pins through stacked vias, a pair
# every 5.4 um. At 10.8 um each partition's ground was 14.9 mV (2.1%) off.
# The spine's M5 straps stand a pair every 2.7 um. At 5.4 um the register
# files' halo cut the VDD strap beside the clock buffers at the west end of
# the east rows, and they dropped 1.95% of the top's 1.5% (r51).
export TOP_STRAP_M5 := 0.12 2.7 0.3
export TOP_STRAP_MACRO_M5 := 0.12 1.08 0.3
export TOP_STRAP_M8 := 1.6 5.4 2.7
export TOP_STRAP_M9 := 1.6 21.6 2.7
export TOP_CUT_PITCH_M6_M7 := 0.34 0.08
export TOP_CUT_PITCH_M8_M9 := 0.114
# A stack from M5 to M8 under a 1.6 um M8 strap took 20 rows of cuts, and its
# M6 landings, drawn across M6's direction, stood 1.57 um tall against the
# deck's 0.64 (M6.W.2, run r10). Seven rows at the 0.08 um pitch give
# landings of 0.53 um.
export TOP_PDN_MAX_ROWS := 7
export TOP_RES_M8 := 8.4e-3
export TOP_RES_M9 := 8.9e-3
TOP_PDN_SETTINGS := TOP_MACROS TOP_STRAP_M5 TOP_STRAP_MACRO_M5 TOP_STRAP_M8 TOP_STRAP_M9 TOP_CUT_PITCH_M6_M7 \
  TOP_CUT_PITCH_M8_M9 TOP_PDN_MAX_ROWS TOP_RES_M8 TOP_RES_M9

# Placement, scan and repair
# Three chains on clk and one on reg_clk, on the top's own scan ports.
export TOP_DENSITY := 0.60
export TOP_SCAN_CHAINS := {scan_in[16] scan_out[16] clk} {scan_in[17] scan_out[17] clk} \
  {scan_in[18] scan_out[18] clk} {scan_in[19] scan_out[19] reg_clk}
export TOP_SCAN_AVOID_LAST := *stage1*
# Each chain keeps the flops of one clock gate together. Stitched by location
# alone, the chains crossed between the candidate queues' gated branches,
# 40 ps apart, at most flops, and half of the top's hold buffers sat on
# those scan inputs (r21).
export TOP_SCAN_BY_CLOCK_NET := 1
export TOP_SEED := 1
export TOP_SETUP_MARGIN := 0
export TOP_WORST_PATHS := 10
TOP_PLACE_SETTINGS := TOP_DENSITY TOP_SCAN_CHAINS TOP_SCAN_AVOID_LAST TOP_SCAN_BY_CLOCK_NET TOP_SEED \
  TOP_SETUP_MARGIN TOP_WORST_PATHS $(TOP_LAYER_SETTINGS)

# Clock trees
# The H-tree has one buffer cell at every level and wide wires, and a trunk
# longer than a segment gets repeaters. The top's own tree below its tap is
# held to its skew and balanced to the partition's insertion by delay cells.
# Each register file hangs on a copy of a leaf buffer, of the listed cell
# that matches the registers best. Clock wires are estimated on M5.
export TOP_CLOCK := clk
export TOP_HTREE_PREFIX := htree
export TOP_HTREE_CELL := BUFx12f_ASAP7_75t_SL
export TOP_HTREE_SEGMENT := 200
export TOP_HTREE_WIDTH := 0.16
export TOP_HTREE_SPACING := 0.072
export TOP_TREE_MAX_SKEW := 40
TOP_CLOCK_WIRE_LAYER := M5
export TOP_DELAY_CELL := BUFx4_ASAP7_75t_L
export TOP_MACRO_CLOCK_CELLS := $(foreach size,6f 10 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
export TOP_BALANCE_TOLERANCE := 15
TOP_CLOCK_SETTINGS := TOP_CLOCK TOP_HTREE_PREFIX TOP_HTREE_CELL TOP_HTREE_SEGMENT TOP_HTREE_WIDTH \
  TOP_HTREE_SPACING TOP_TREE_MAX_SKEW TOP_CLOCK_WIRE_LAYER TOP_DELAY_CELL TOP_MACRO_CLOCK_CELLS \
  TOP_BALANCE_TOLERANCE

# Repair and routing
# Hold is repaired at every corner with a margin for the wires. Clock trunks
# route on M6 and M7. The detailed router stops after its time limit, with
# whatever markers are left.
export TOP_HOLD_MARGIN := 15
export TOP_CLOCK_LAYERS := M6-M7
export TOP_ROUTE_ADJUSTMENT := 0.10
# The tree's 0.16 um M7 wire with 0.072 um spacing keeps out 0.304 um where a
# plain wire keeps out one 0.064 um pitch, about four of the nine tracks that
# a 0.57 um gcell holds. Cutting only those left signal stubs and vias in
# level 1's column, round which its north half jogged ten times, and the
# north partitions' taps came 7 ps late. With 0.9 the signals keep out of the
# column and the tree runs straight.
export TOP_HTREE_ROUTE_ADJUSTMENT := 0.9
export TOP_ROUTE_ITERATIONS := 64
export TOP_ROUTE_TIME_LIMIT := 900
TOP_ROUTE_SETTINGS := TOP_SETUP_MARGIN TOP_HOLD_MARGIN TOP_CLOCK_LAYERS TOP_ROUTE_ADJUSTMENT TOP_HTREE_ROUTE_ADJUSTMENT \
  TOP_ROUTE_ITERATIONS TOP_ROUTE_TIME_LIMIT $(TOP_LAYER_SETTINGS)

# ECO
# The ECO times the routed database on its extracted wires and repairs a
# check only where its worst slack falls under the floor, aiming for the
# margin. With every check above its floor the database passes unchanged.
# The hold floor leaves 10 ps at FF for integration: routed, a chain's joint
# from the completion lookup's gated flops to a return station flop, 36 ps
# later on the clock, kept only 3.5 ps (r21).
export TOP_ECO_SETUP_FLOOR := 0
export TOP_ECO_HOLD_FLOOR := 10
export TOP_ECO_SETUP_MARGIN := 10
# The hold margin equals the floor, so that the ECO mends only the
# endpoints under it. Aiming at 12 ps it buffered 300 endpoints, and at
# 11 ps 243, for two under the floor, and its route then left a short at a
# memory pin each time (r42).
export TOP_ECO_HOLD_MARGIN := 10
# When it repairs, the ECO also keeps 5% of each slew limit in hand: the
# sign-off found one pin 1.1 ps over its 320 ps limit at SS, which the flow's
# extraction put just under it (release check of commit 3356a81).
export TOP_ECO_SLEW_MARGIN := 5
TOP_ECO_SETTINGS := TOP_ECO_SETUP_FLOOR TOP_ECO_HOLD_FLOOR TOP_ECO_SETUP_MARGIN TOP_ECO_HOLD_MARGIN TOP_ECO_SLEW_MARGIN \
  TOP_CLOCK_LAYERS TOP_ROUTE_ITERATIONS TOP_ROUTE_TIME_LIMIT $(TOP_LAYER_SETTINGS)

# Fill and GDS. The memories have no layout, so their cells stay empty.
export TOP_FILLERS := $(foreach vt,L SL R,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
TOP_GDS_EMPTY := fake.*
TOP_PART_GDS := $(PART)/final.gds

# Clock limits of the specification, and the plan's budget to the taps
export TOP_TAP_SPREAD_LIMIT := 15
export TOP_INSERTION_LIMIT := 600
export TOP_SKEW_LIMIT := 100
export TOP_TAP_BUDGET := 250

top_env = FLOW_DESIGN=txs_top FLOW_OUT=$(TOP) FLOW_SDC=$(TOP_SDC) FLOW_CLOCK_LAYER=$(TOP_CLOCK_WIRE_LAYER) \
  FLOW_MACRO_LEF='$(TOP_MACRO_LEF)' FLOW_MACRO_LIB='$(TOP_MACRO_LIB)' \
  FLOW_MACRO_LIB_SS='$(TOP_MACRO_LIB)' FLOW_MACRO_LIB_TT='$(TOP_MACRO_LIB_TT)' \
  FLOW_MACRO_LIB_FF='$(TOP_MACRO_LIB_FF)' KIT_LIB_TT='$(KIT_LIB_TT)'

# Run one layout stage, and note its run time
define top_stage
@mkdir -p $(TOP)/logs $(TOP)/reports
@echo "$(1): txs_top"
@start=$$(date +%s); \
  $(top_env) $(call run_pnr,flow/top/$(1).tcl) > $(TOP)/logs/$(1).log 2>&1; \
  echo "$(1) $$(( $$(date +%s) - start )) s" > $(TOP)/reports/$(1).time
endef

TOP_PNR_INPUTS = $(COMMON_TCL) $(TOP_SDC) flow/top/top.mk

.PHONY: top synth-top floorplan-top pdn-top place-top htree-top groute-top route-top eco-top final-top \
  gds-top clock-top final-image-top image-top picture-top check-top check-part \
  check-cases clean-top views-top

top: place-top image-top check-top final-top clock-top final-image-top
views-top: $(TOP_VIEWS)/txs_top.v
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
pdn-top: $(TOP)/pdn.odb
place-top: $(TOP)/place.odb
htree-top: $(TOP)/htree.odb
groute-top: $(TOP)/groute.odb
route-top: $(TOP)/route.odb
eco-top: $(TOP)/eco.odb
final-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds
clock-top: $(TOP)/reports/clock_final.rpt
final-image-top: $(TOP)/images/final.png
picture-top: $(TOP)/images/merged.png
image-top: $(TOP)/images/place.png
check-top: $(TOP)/reports/floorplan_check.rpt

# Write the provisional partition abstract
$(TOP)/provisional/txs_part.lef $(TOP)/provisional/txs_part_SS.lib &: rtl/txs_part.sv flow/top/provisional.tcl
	tclsh flow/top/provisional.tcl rtl/txs_part.sv $(TOP_PART_WIDTH) $(TOP_PART_HEIGHT) $(TOP)/provisional

# Synthesize with the partition and the register files as black boxes
$(TOP)/stamps/synth: $(TOP_PART_VIEWS) FORCE
	$(call stamp,$(TOP_RTL) $(SYNTH_SCRIPT) $(TOP_SDC) $(TOP_PART_LEF) $(TOP_PART_LIB),SYNTH_VERSION KIT_VTS TOP_DONT_USE)

$(TOP)/synth.v: KIT_DONT_USE := $(TOP_DONT_USE)
$(TOP)/synth.v: $(TOP)/stamps/synth
	@mkdir -p $(TOP)/logs $(TOP)/reports
	@echo "synth: txs_top"
	@start=$$(date +%s); \
	  $(call run_synth,txs_top,$(TOP)/synth,$(TOP_RTL),$(TOP_SDC),rst_n,$(KIT_LIB_SS) $(TOP_MACRO_LIB),$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(TOP_MACRO_LEF)) \
	    > $(TOP)/logs/synth.log 2>&1; \
	  echo "synth $$(( $$(date +%s) - start )) s" > $(TOP)/reports/synth.time
	cp $(TOP)/synth/synth.v $@

# Restart each layout stage when the content of its inputs changes
$(TOP)/stamps/floorplan: $(TOP)/synth.v FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/top/floorplan.tcl $(TOP_PNR_INPUTS) $(TOP_MACRO_LEF),PNR_VERSION $(TOP_FLOORPLAN_SETTINGS))

$(TOP)/floorplan.odb: $(TOP)/stamps/floorplan
	$(call top_stage,floorplan)

$(TOP)/stamps/pdn: $(TOP)/floorplan.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/top/pdn.tcl $(TOP_PNR_INPUTS),PNR_VERSION $(TOP_PDN_SETTINGS))

$(TOP)/pdn.odb: $(TOP)/stamps/pdn
	$(call top_stage,pdn)

$(TOP)/stamps/place: $(TOP)/pdn.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/top/place.tcl $(TOP_PNR_INPUTS),PNR_VERSION $(TOP_PLACE_SETTINGS))

$(TOP)/place.odb: $(TOP)/stamps/place
	$(call top_stage,place)

$(TOP)/stamps/htree: $(TOP)/place.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/top/htree.tcl flow/top/timing.tcl $(TOP_PNR_INPUTS) $(TOP_CORNER_LIBS),PNR_VERSION \
	  $(TOP_CLOCK_SETTINGS) TOP_SETUP_MARGIN TOP_HOLD_MARGIN TOP_CLOCK_LAYERS $(TOP_LAYER_SETTINGS))

$(TOP)/htree.odb: $(TOP)/stamps/htree
	$(call top_stage,htree)

$(TOP)/stamps/groute: $(TOP)/htree.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/top/groute.tcl flow/top/timing.tcl $(TOP_PNR_INPUTS) $(TOP_CORNER_LIBS),PNR_VERSION \
	  $(TOP_ROUTE_SETTINGS))

$(TOP)/groute.odb: $(TOP)/stamps/groute
	$(call top_stage,groute)

$(TOP)/stamps/route: $(TOP)/groute.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/top/route.tcl flow/top/timing.tcl $(TOP_PNR_INPUTS) $(TOP_CORNER_LIBS),PNR_VERSION \
	  $(TOP_ROUTE_SETTINGS))

$(TOP)/route.odb: $(TOP)/stamps/route
	$(call top_stage,route)

$(TOP)/stamps/eco: $(TOP)/route.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/top/eco.tcl flow/top/timing.tcl $(TOP_PNR_INPUTS) $(TOP_CORNER_LIBS),PNR_VERSION \
	  $(TOP_ECO_SETTINGS))

$(TOP)/eco.odb: $(TOP)/stamps/eco
	$(call top_stage,eco)

$(TOP)/stamps/final: $(TOP)/eco.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/top/final.tcl $(TOP_PNR_INPUTS),PNR_VERSION TOP_FILLERS)

$(TOP)/final.odb: $(TOP)/stamps/final
	$(call top_stage,final)

$(TOP)/final.def $(TOP)/final.v: $(TOP)/final.odb

# Measure the clock at the taps and the top's registers after a stage
$(TOP)/reports/clock_%.rpt: $(TOP)/%.odb flow/top/clock_report.tcl flow/top/timing.tcl
	@echo "clock report: txs_top after $*"
	@FLOW_STAGE=$* $(top_env) $(call run_pnr,flow/top/clock_report.tcl) > $(TOP)/logs/clock_$*.log 2>&1 \
	  || { sed -n '/^clock report/,$$p' $(TOP)/logs/clock_$*.log; exit 1; }
	@cat $@

# GDS of the routed top, streamed by KLayout from the DEF with the kit's cells
# and the routed partition merged in. The top does not build the partition's
# layout itself.
$(TOP)/final.gds: $(TOP)/final.def flow/common/gds.py $(wildcard $(TOP_PART_GDS))
	@test -f $(TOP_PART_GDS) || { echo "gds: no $(TOP_PART_GDS) yet; build the partition first"; exit 1; }
	@echo "gds: txs_top"
	@QT_QPA_PLATFORM=offscreen klayout -zz -rd layout=$< -rd out=$@ -rd tech=$(KIT_LAYER_TECH) \
	  -rd lef='$(TOP_CHECK_LEF)' -rd gds='$(KIT_GDS) $(TOP_PART_GDS)' \
	  -rd allow_empty='$(TOP_GDS_EMPTY)' -r flow/common/gds.py > $(TOP)/logs/gds.log 2>&1 \
	  && test -f $@ || { tail -5 $(TOP)/logs/gds.log; echo "gds: no $@ written"; exit 1; }
	@tail -3 $(TOP)/logs/gds.log

# Hand-off views of the routed top: for each corner, in a session of its own,
# the Liberty view and the SPEF, then the LEF, constraints, netlist and GDS
$(TOP_VIEWS)/txs_top.lef: $(TOP)/final.odb flow/top/views.tcl $(call sdc_tree,$(TOP_VIEWS_SDC)) $(SDC_HELPER) \
  $(TOP_MACRO_LIB) $(TOP_CORNER_LIBS)
	@mkdir -p $(TOP)/logs
	@for corner in SS TT FF; do \
	  echo "views: txs_top at $$corner"; \
	  FLOW_CORNER=$$corner FLOW_VIEWS=$(TOP_VIEWS) FLOW_VIEWS_SDC=$(TOP_VIEWS_SDC) $(top_env) \
	    $(call run_pnr,flow/top/views.tcl) > $(TOP)/logs/views_$$corner.log 2>&1 \
	    || { tail -5 $(TOP)/logs/views_$$corner.log; exit 1; }; \
	done

$(TOP_VIEWS)/txs_top.v: $(TOP_VIEWS)/txs_top.lef $(TOP)/final.v $(TOP)/final.gds
	@cp $(TOP)/final.v $@
	@cp $(TOP)/final.gds $(TOP_VIEWS)/txs_top.gds
	@ls $(TOP_VIEWS)

# Draw the placed top with OpenROAD from the DEF
$(TOP)/images/place.png: $(TOP)/place.odb flow/top/image.tcl
	@mkdir -p $(dir $@)
	@echo "image: txs_top"
	FLOW_DEF=$(TOP)/place.def FLOW_IMAGE=$@ FLOW_LEF='$(TOP_CHECK_LEF)' \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/top/image.tcl > $(TOP)/logs/image.log 2>&1

# Draw the routed top
$(TOP)/images/final.png: $(TOP)/final.odb flow/top/image.tcl
	@mkdir -p $(dir $@)
	@echo "image: txs_top, routed"
	@FLOW_DEF=$(TOP)/final.def FLOW_IMAGE=$@ FLOW_LEF='$(TOP_CHECK_LEF)' \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/top/image.tcl > $(TOP)/logs/image_final.log 2>&1

# Picture of the routed top from its GDS with the partitions merged in, the
# memories outlined and the H-tree drawn over it from the DEF
$(TOP)/images/merged.png: $(TOP)/final.gds $(TOP)/final.def flow/common/picture.py
	@mkdir -p $(dir $@) $(TOP)/logs
	@echo "picture: txs_top"
	@QT_QPA_PLATFORM=offscreen klayout -zz -rd gds=$(TOP)/final.gds -rd def=$(TOP)/final.def \
	  -rd lef='$(PART_MACRO_LEF) $(foreach macro,$(TOP_MACROS),$(KIT_DIR)/lef/$(macro).lef)' \
	  -rd clock=$(TOP_HTREE_PREFIX)_ -rd out=$@ -rd pixels=800 -r flow/common/picture.py \
	  > $(TOP)/logs/picture.log 2>&1 || { tail -5 $(TOP)/logs/picture.log; exit 1; }

# Check the floorplan and scan of the placed top, of the placed partition as
# its own flow left it, and of the bad cases, which must be rejected
$(TOP)/reports/floorplan_check.rpt: $(TOP)/place.odb flow/check/floorplan_check.py flow/top/top.mk
	@mkdir -p $(dir $@)
	python3 flow/check/floorplan_check.py top --def $(TOP)/place.def --floorplan $(TOP)/floorplan.def \
	  --lef $(TOP_CHECK_LEF) --settings flow/top/top.mk > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	@cat $@

check-part:
	python3 flow/check/floorplan_check.py part --def $(PART)/place.def --floorplan $(PART)/floorplan.def \
	  --lef $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(PART_MACRO_LEF) --settings flow/part/settings.mk

check-cases: $(TOP)/place.odb
	flow/check/cases.sh $(TOP)/place.def $(TOP)/floorplan.def $(TOP_CHECK_LEF) $(PART_MACRO_LEF)

clean-top:
	rm -rf $(TOP)/synth $(TOP)/stamps $(TOP)/logs $(TOP)/reports $(TOP)/images \
	  $(TOP)/provisional $(TOP)/views $(TOP)/equiv_final $(TOP)/equiv_bad_product \
	  $(TOP)/*.odb $(TOP)/*.def $(TOP)/*.v $(TOP)/*.gds
