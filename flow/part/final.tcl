# Partition fill and final database
source flow/common/views.tcl

load_stage eco
flow_hook final_start

# Fill the rows and join the fillers' supply pins
filler_placement [flow_setting PART_FILLERS]
global_connect
check_placement -verbose

# Save before any extraction, which drops the router's patches, and write the
# netlist without the cells that carry no logic
flow_hook final_end
save_stage final
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [flow_out final.v]
