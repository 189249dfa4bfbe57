# Tool commands of the flow

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_HIER_SCRIPT := tools/synth_hier.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
PNR_VERSION := $(shell laypnr -version 2>/dev/null)
export FLOW_HOOKS := tools/hooks

# Synthesis: top, output folder, sources, constraints, reset input, Liberty, LEF,
# and a script other than the flow's if given
run_synth = SYNTH_TOP=$(1) SYNTH_OUTPUT=$(2) SYNTH_SOURCES='$(3)' SYNTH_SDC=$(4) \
  SYNTH_RESET=$(5) SYNTH_LIBERTY='$(6)' SYNTH_LEF='$(7)' SYNTH_DONT_USE='$(KIT_DONT_USE)' \
  SYNTH_THREADS=$(THREADS) gatesyn $(or $(8),$(SYNTH_SCRIPT))

# Place and route: one stage script, at a pinned thread count so that runs repeat
run_pnr = laypnr -threads $(THREADS) -no_init -no_splash -exit $(1)

# Equivalence of a netlist with the RTL: top, sources, netlist, synthesis stages,
# work folder, Liberty, and the job if not the partition's. The checker's
# budget in seconds bounds each run.
EQUIV_BUDGET ?= 900
run_equiv = EQUIV_BUDGET=$(EQUIV_BUDGET) tools/equiv.sh $(1) '$(2)' $(3) $(4) $(5) '$(6)' $(7)
EQUIV_TOP_JOB := equiv_top_job.yaml
EQUIV_UNIT_JOB := equiv_unit_job.yaml
