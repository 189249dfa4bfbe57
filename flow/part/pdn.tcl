# Partition power grid
source flow/common/views.tcl
source flow/common/macros.tcl

load_stage floorplan
flow_hook pdn_start

# Join every supply pin to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails on M1 and M2 under M5 straps, which are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [flow_setting PART_STRAP_WIDTH] \
  -spacing [flow_setting PART_STRAP_SPACING] -pitch [flow_setting PART_STRAP_PITCH] \
  -offset [flow_setting PART_STRAP_OFFSET] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Strap the macros: their M4 supply rings meet the M5 straps that cross them
set macro_masters [lsort -unique [lmap inst [all_macros] {[$inst getMaster] getName}]]
if {[llength $macro_masters] > 0} {
  define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo {0.5 0.5 0.5 0.5}
  add_pdn_connect -grid macros -layers {M4 M5}
}
pdngen

# Check that each supply is one connected grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file [report_file pdn_$net.rpt]
}

flow_hook pdn_end
save_stage pdn
