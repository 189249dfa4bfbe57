# Partition placement and timing repair
source flow/common/views.tcl

load_stage global
flow_hook place_start

# Place again for timing, from the stitched placement
global_placement -incremental -timing_driven -routability_driven \
  -density [flow_setting PART_DENSITY] -random_seed [flow_setting PART_SEED]
detailed_placement

# Buffer the ports and repair slew, load and fanout, which builds the scan
# enable's tree
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin [flow_setting PART_SETUP_MARGIN]

# Give back the slack beyond the margin as leakage. Repair swaps cells to SLVT
# freely, and this moves them back to LVT, which keeps SLVT under a third.
repair_timing -recover_power 100 -setup_margin [flow_setting PART_SETUP_MARGIN]
detailed_placement
check_placement -verbose

flow_hook place_end
save_stage place
write_verilog [flow_out place.v]
