#!/usr/bin/env bash
# Register port netlist for the reset race test
# tools/race_model.sh RTL_DIR OUT_DIR; writes OUT_DIR/top_reg_port.v and OUT_DIR/cells.v
set -euo pipefail
rtl=$1
out=$2
kit=${FLOW_HOME:?set FLOW_HOME to the flow scripts}/platforms/asap7/lib/NLDM
mkdir -p "$out"

# Keep every register by name and in its own polarity, so that each flop of
# the RTL is one cell with its own D pin. The kit's list of cells that no step
# may use is taken without ICG*, because the port instantiates its two gates.
cat > "$out/race_model.tcl" <<SCRIPT
foreach lib {
  $kit/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz
  $kit/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz
  $kit/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz
  $kit/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz
  $kit/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
} {
  read_liberty \$lib
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top top_reg_port $rtl/top_reg_port.sv $rtl/txs_clock_gate.sv
link_design top_reg_port
synthesize
write_netlist -flat $out/top_reg_port.v
write_cell_models $out/cells.v
report_cell_usage
SCRIPT

# map, and write the cells' models without delays
echo "race_model: $rtl/top_reg_port.sv into $out"
if ! gatesyn "$out/race_model.tcl" > "$out/synthesis.log" 2>&1; then
  tail -20 "$out/synthesis.log"
  echo "race_model: synthesis failed, see $out/synthesis.log"
  exit 1
fi
grep -E '^ +[0-9]+ .*(DFF|ICG)' "$out/synthesis.log" | sed 's/^ */race_model: /'
