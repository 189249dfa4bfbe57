# Partition global placement and scan stitching
source flow/common/views.tcl
source flow/common/scan.tcl

load_stage pdn
flow_hook global_start

# Place for wire length alone; this placement only orders the scan chains
global_placement -density [flow_setting PART_DENSITY] -random_seed [flow_setting PART_SEED]

# Stitch the chains along the placement, each clock gate's flops together
scan_stitch [flow_setting PART_SCAN_CHAINS] [flow_setting PART_SCAN_AVOID_LAST] 4.0 \
  [flow_setting PART_SCAN_BY_CLOCK_NET]

flow_hook global_end
save_stage global
write_verilog [flow_out global.v]
