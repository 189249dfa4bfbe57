# Top power grid
source flow/common/views.tcl
source flow/common/macros.tcl

load_stage floorplan
flow_hook pdn_start
set block [ord::get_db_block]

# Join every supply pin to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Fit the M5 straps to the spine, which the rows mark out
lassign [flow_setting TOP_STRAP_M5] m5_width m5_pitch m5_offset
set spine_left [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] xMin}]]
set spine_right [tcl::mathfunc::max {*}[lmap row [$block getRows] {[$row getBBox] xMax}]]
set m5_count [expr {int(([microns [expr {$spine_right - $spine_left}]] - $m5_offset) / $m5_pitch) + 1}]
puts [format "pdn: %d pairs of M5 straps from x = %.3f um" $m5_count [expr {[microns $spine_left] + $m5_offset}]]

# Lay rails and M5 straps in the spine, and M8 and M9 straps over the whole die
lassign [flow_setting TOP_STRAP_M8] m8_width m8_pitch m8_offset
lassign [flow_setting TOP_STRAP_M9] m9_width m9_pitch m9_offset
define_pdn_grid -name spine -voltage_domains CORE -pins M9
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2.0 - $m5_width}] \
  -pitch $m5_pitch -offset [expr {[microns $spine_left] + $m5_offset}] -number_of_straps $m5_count
add_pdn_stripe -grid spine -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2.0 - $m8_width}] \
  -pitch $m8_pitch -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid spine -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2.0 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M8} -cut_pitch [flow_setting TOP_CUT_PITCH_M6_M7] \
  -max_rows [flow_setting TOP_PDN_MAX_ROWS]
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch [flow_setting TOP_CUT_PITCH_M8_M9]

# Drop stacked vias from the M8 straps to the partitions' M5 pins
define_pdn_grid -name partitions -macro -instances [flow_setting TOP_PART_ORDER] -halo 0
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch [flow_setting TOP_CUT_PITCH_M6_M7] \
  -max_rows [flow_setting TOP_PDN_MAX_ROWS]

# Join the register files' M4 pins to dense M5 straps of their own, which
# reach the M8 straps through stacked vias
lassign [flow_setting TOP_STRAP_MACRO_M5] macro_width macro_pitch macro_offset
define_pdn_grid -name macros -macro -cells [flow_setting TOP_MACROS] -halo [flow_setting TOP_MACRO_HALO]
add_pdn_stripe -grid macros -layer M5 -width $macro_width -spacing [expr {$macro_pitch / 2.0 - $macro_width}] \
  -pitch $macro_pitch -offset $macro_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch [flow_setting TOP_CUT_PITCH_M6_M7] \
  -max_rows [flow_setting TOP_PDN_MAX_ROWS]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Give M8 and M9 the extraction rules' resistance, which the platform leaves
# out, and take a first look at the static drop
set_layer_rc -layer M8 -resistance [flow_setting TOP_RES_M8]
set_layer_rc -layer M9 -resistance [flow_setting TOP_RES_M9]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file [report_file drop_$net.csv]
}

flow_hook pdn_end
save_stage pdn
