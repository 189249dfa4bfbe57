# Hand-off port timing at one corner

set corner $::env(HANDOFF_CORNER)
set side $::env(HANDOFF_SIDE)

# Read the technology, the cells and this corner's Liberty
read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# Link the block's netlist, or the wrapper around its view
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
if {$::env(HANDOFF_SPEF) ne ""} {
  read_spef $::env(HANDOFF_SPEF)
}
read_sdc $::env(HANDOFF_SDC)

# Skip the clock ports, which every path starts from
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Report the worst late and early paths through each port, inputs from the
# port and outputs to it, a few to each group. The report's JSON gives times
# to three digits only, so a line with each path's slack and arrival in
# seconds, unrounded and in the report's order, stands between the port's
# name and its report.
set out [open $::env(HANDOFF_REPORT) w]
set count 0
foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      set search [list $option $port -path_delay $delay -group_path_count 4 -endpoint_path_count 1]
      set times {}
      foreach path_end [find_timing_paths {*}$search] {
        lappend times [$path_end slack] [$path_end data_arrival_time]
      }
      sta::redirect_string_begin
      report_checks {*}$search -format json
      puts $out "== $name $direction $delay\npaths $times"
      puts $out [sta::redirect_string_end]
    }
    incr count
  }
}
close $out
puts "readers: $side at $corner: $count ports reported, clocks [join [lsort $clock_ports] {, }]"
