# Top clock H-tree
source flow/common/views.tcl
source flow/common/macros.tcl
source flow/common/clock.tcl
source flow/top/timing.tcl

load_corners place {SS TT FF}
flow_hook htree_start
set_routing_layers -signal [flow_setting TOP_MIN_SIGNAL_LAYER]-[flow_setting TOP_MAX_LAYER] \
  -clock [flow_setting TOP_CLOCK_LAYERS]
set block [ord::get_db_block]
set prefix [flow_setting TOP_HTREE_PREFIX]
set master [[ord::get_db] findMaster [flow_setting TOP_HTREE_CELL]]

# Find the core clock's port
set clock [flow_setting TOP_CLOCK]
set port_name [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
set port [$block findBTerm $port_name]
set port_net [$port getNet]
lassign [list [microns [[$port getBBox] xMin]] [microns [[$port getBBox] xMax]]] port_left port_right
set line_x [expr {($port_left + $port_right) / 2.0}]

# Sort partition pins from the top's sinks
set part_master [flow_setting TOP_PART_MASTER]
set part_pins {}
set top_pins {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $part_master} {
    lappend part_pins $iterm
  } else {
    lappend top_pins $iterm
  }
}
if {[llength $part_pins] != 4} {
  error "htree: $port_name reaches [llength $part_pins] partition clock pins, where the tree has 4 taps"
}
puts [format "htree: %s at x = %.3f um feeds %d partitions and %d top pins" $port_name $line_x \
  [llength $part_pins] [llength $top_pins]]

# Pair the partition pins into rows
set by_height [lsort -real -index 2 [lmap iterm $part_pins {concat [list $iterm] [pin_centre $iterm]}]]
set rows [list [lrange $by_height 0 1] [lrange $by_height 2 3]]
set row_ys {}
set reaches {}
foreach row $rows {
  lassign $row west east
  if {abs([lindex $west 2] - [lindex $east 2]) > 0.5} {
    error "htree: the clock pins of one row lie at y = [lindex $west 2] and [lindex $east 2] um"
  }
  lappend row_ys [expr {([lindex $west 2] + [lindex $east 2]) / 2.0}]
  foreach entry $row {
    lappend reaches [expr {abs([lindex $entry 1] - $line_x)}]
  }
}
lassign $row_ys south_y north_y
set stub [expr {[tcl::mathop::+ {*}$reaches] / 4.0}]
set centre_y [expr {($south_y + $north_y) / 2.0}]
set die_centre [expr {[microns [[$block getDieArea] yMax]] / 2.0}]
puts [format "htree: rows at y = %.3f and %.3f um, centre at %.3f um (die centre %.3f um), stubs of %.3f to %.3f um" \
  $south_y $north_y $centre_y $die_centre [tcl::mathfunc::min {*}$reaches] [tcl::mathfunc::max {*}$reaches]]

# Add a tree cell on the nearest row
proc add_tree_cell {name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::master $name]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs([microns [$box yMin]] - $y) + \
      max(0.0, [microns [$box xMin]] - $x) + max(0.0, $x - [microns [$box xMax]])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set width [$::master getWidth]
  set left [expr {round(([dbu $x] - $width / 2 - [$box xMin]) / double($site)) * $site + [$box xMin]}]
  set left [expr {max([$box xMin], min($left, [$box xMax] - $width))}]
  $inst setOrient [$best getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_tree_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Place the foot, repeaters, centre, rows, tap and load
set foot_y [tcl::mathfunc::min {*}[lmap row [$block getRows] {microns [[$row getBBox] yMin]}]]
set segments [expr {max(1, int(ceil(($centre_y - $foot_y) / [flow_setting TOP_HTREE_SEGMENT])))}]
set trunk [list [add_tree_cell ${prefix}_foot $line_x $foot_y]]
for {set index 1} {$index < $segments} {incr index} {
  set y [expr {$foot_y + $index * ($centre_y - $foot_y) / $segments}]
  lappend trunk [add_tree_cell ${prefix}_trunk_$index $line_x $y]
}
set centre [add_tree_cell ${prefix}_centre $line_x $centre_y]
set south [add_tree_cell ${prefix}_south $line_x $south_y]
set north [add_tree_cell ${prefix}_north $line_x $north_y]
set tap [add_tree_cell ${prefix}_tap $line_x [expr {$south_y - $stub}]]
set load [add_tree_cell ${prefix}_load $line_x [expr {$north_y + $stub}]]
puts [format "htree: %d trunk segments of %.1f um, level 1 of %.1f um, level 2 of %.1f um" \
  $segments [expr {($centre_y - $foot_y) / $segments}] [expr {$centre_y - $south_y}] $stub]

# Join the trunk
foreach iterm [$port_net getITerms] {
  $iterm disconnect
}
set trunk_first [lindex $trunk 0]
[$trunk_first findITerm A] connect $port_net
set nets {}
set driver $trunk_first
set index 0
foreach next [concat [lrange $trunk 1 end] [list $centre]] {
  set net [add_tree_net ${prefix}_trunk_$index]
  [$driver findITerm Y] connect $net
  [$next findITerm A] connect $net
  lappend nets $net
  set driver $next
  incr index
}

# Join level 1
set level1 [add_tree_net ${prefix}_level1]
[$centre findITerm Y] connect $level1
[$south findITerm A] connect $level1
[$north findITerm A] connect $level1

# Join level 2
set level2_south [add_tree_net ${prefix}_level2_south]
set level2_north [add_tree_net ${prefix}_level2_north]
[$south findITerm Y] connect $level2_south
[$north findITerm Y] connect $level2_north
foreach entry [lindex $rows 0] {
  [lindex $entry 0] connect $level2_south
}
foreach entry [lindex $rows 1] {
  [lindex $entry 0] connect $level2_north
}
[$tap findITerm A] connect $level2_south
[$load findITerm A] connect $level2_north

# Hang the top's sinks on the tap, the register files later
set tap_net [add_tree_net ${prefix}_tap_out]
[$tap findITerm Y] connect $tap_net
set macro_pins {}
foreach iterm $top_pins {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  } else {
    $iterm connect $tap_net
  }
}
set tree_nets [concat [list $port_net] $nets [list $level1 $level2_south $level2_north]]
set tree_cells [concat $trunk [list $centre $south $north $tap $load]]
global_connect

# Route the tree on wide wires. The width tables of M6 and M7 allow no
# double width, so the rule takes the next width they list, spaced for it.
set width [flow_setting TOP_HTREE_WIDTH]
set spacing [flow_setting TOP_HTREE_SPACING]
create_ndr -name ${prefix}_rule -width [list M6 $width M7 $width] -spacing [list M6 $spacing M7 $spacing]
foreach net [lrange $tree_nets 1 end] {
  assign_ndr -ndr ${prefix}_rule -net [$net getName]
}

# Legalize and fix the tree's cells. The tap buffer stays free until the
# delay cells behind it are in, since insert_buffer refuses a driver under
# dont_touch.
detailed_placement
foreach inst $tree_cells {
  $inst setPlacementStatus FIRM
  if {$inst ne $tap} {
    set_dont_touch [$inst getName]
  }
}
foreach net [lrange $tree_nets 1 end] {
  set_dont_touch [$net getName]
}

# Build the top's tree with the clock moved to the tap buffer's output, so
# that the builder balances the gated branches against the rest and never
# sees the H-tree. With the tap's nets listed in -clk_nets instead, each gated
# net got a tree of its own, up to 200 ps apart. Reading the constraints puts
# the clock back on its port.
set period [get_property [get_clocks $clock] period]
delete_clock [get_clocks $clock]
create_clock -name $clock -period $period [get_pins ${prefix}_tap/Y]
clock_tree_synthesis -max_skew [flow_setting TOP_TREE_MAX_SKEW]
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the ungated leaves below the tap
set leaves {}
set queue [list $tap_net 0]
while {[llength $queue] > 0} {
  set queue [lassign $queue net inverted]
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match BUF* $name]} {
      lappend queue [[$inst getFirstOutput] getNet] $inverted
    } elseif {[string match INV* $name]} {
      lappend queue [[$inst getFirstOutput] getNet] [expr {!$inverted}]
    } elseif {[[$inst getMaster] isSequential] && [[$inst getMaster] findMTerm GCLK] eq "NULL"} {
      set drives_registers 1
    }
  }
  if {$drives_registers && !$inverted && $net ne $tap_net} {
    lappend leaves [concat [list $net] [pin_centre [$net getFirstOutput]]]
  }
}

# Hang each register file's clock pins on a copy of the nearest leaf buffer,
# placed beside the pins and fed from that leaf's own input. The pins load
# the copy with 50 fF, so the copy takes the listed cell that brings them
# nearest the registers' mean arrival.
estimate_parasitics -placement
set register_times [lmap pin [top_sinks $clock] {lindex [clock_arrival $pin SS] 1}]
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set macro_index 0
foreach inst [lsort -unique [lmap iterm $macro_pins {$iterm getInst}]] {
  set pins [lmap iterm $macro_pins {expr {[$iterm getInst] eq $inst ? $iterm : [continue]}}]
  set pin_names [lmap iterm $pins {string cat [$inst getName] / [[$iterm getMTerm] getName]}]
  lassign [pin_centre [lindex $pins 0]] x y
  set nearest [lindex [lsort -real -index 0 [lmap leaf $leaves {
    list [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}] [lindex $leaf 0]
  }]] 0]
  set leaf [[lindex $nearest 1] getFirstOutput]
  foreach iterm $pins {
    $iterm connect [[[$leaf getInst] getFirstInput] getNet]
  }
  set name clock_macro_$macro_index
  incr macro_index
  set copy [insert_buffer -buffer_cell [[[$leaf getInst] getMaster] getName] -location [list $x $y] \
    -load_pins $pin_names -buffer_name $name -net_name $name]
  set best ""
  foreach cell [flow_setting TOP_MACRO_CLOCK_CELLS] {
    replace_cell $copy $cell
    estimate_parasitics -placement
    set gap [expr {abs([lindex [clock_arrival [lindex $pin_names 0] SS] 1] - $register_mean)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $cell
      set best_gap $gap
    }
  }
  replace_cell $copy $best
  puts [format "htree: %s hung on a %s copy of %s, %.1f um away, %.1f ps from the registers' mean" \
    [$inst getName] $best [[$leaf getInst] getName] [lindex $nearest 0] $best_gap]
}

# Buffer gated clocks without a tree
buffer_bare_gates [flow_setting TOP_DELAY_CELL]
estimate_parasitics -placement

# Read the partition's insertion from its slow view
proc tree_path_delay {libs cell} {
  foreach lib $libs {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {![regexp [format {cell *\( *"?%s"? *\)} $cell] $text]} {
      continue
    }
    set unit 1.0
    if {[regexp {time_unit *: *"1ns"} $text]} {
      set unit 1000.0
    }
    set delays {}
    foreach kind {min max} {
      if {[regexp [format {timing_type *: *%s_clock_tree_path *;[^"]*"([-0-9.e]+)} $kind] $text -> value]} {
        lappend delays [expr {$value * $unit}]
      } else {
        lappend delays 0.0
      }
    }
    return $delays
  }
  error "htree: no view of $cell among $libs"
}

# Measure the top's mean insertion below the tap
proc top_delay {sinks} {
  set tap_time [lindex [clock_arrival ${::prefix}_tap/A SS] 1]
  set total 0.0
  foreach pin $sinks {
    set total [expr {$total + [lindex [clock_arrival $pin SS] 1] - $tap_time}]
  }
  return [expr {$total / [llength $sinks]}]
}

# Balance the top's tree to the partition's by delay cells after the tap,
# placed beside the roots of the tree so that the tap buffer drives the wire
lassign [tree_path_delay $::env(FLOW_MACRO_LIB_SS) $part_master] part_min part_max
set part_delay [expr {($part_min + $part_max) / 2.0}]
set sinks [top_sinks $clock]
set top_delay [top_delay $sinks]
set tolerance [flow_setting TOP_BALANCE_TOLERANCE]
puts [format "htree: below the taps the partition's tree takes %.1f to %.1f ps and the top's %.1f ps on average" \
  $part_min $part_max $top_delay]
set delay_cells 0
set roots [lmap iterm [$tap_net getITerms] {expr {[$iterm isInputSignal] ? [pin_centre $iterm] : [continue]}}]
set root_x [expr {[tcl::mathop::+ {*}[lmap point $roots {lindex $point 0}]] / [llength $roots]}]
set root_y [expr {[tcl::mathop::+ {*}[lmap point $roots {lindex $point 1}]] / [llength $roots]}]
while {$part_delay - $top_delay > $tolerance && $delay_cells < 20} {
  incr delay_cells
  set tap_net [[$tap findITerm Y] getNet]
  insert_buffer -net [$tap_net getName] -buffer_cell [flow_setting TOP_DELAY_CELL] \
    -location [list $root_x $root_y] -buffer_name ${prefix}_delay -net_name ${prefix}_delay
  estimate_parasitics -placement
  set top_delay [top_delay $sinks]
  puts [format "htree: delay cell %d brings the top's tree to %.1f ps" $delay_cells $top_delay]
}
if {$top_delay - $part_delay > $tolerance} {
  puts [format "htree: warning: the top's tree ends %.1f ps after the partition's" [expr {$top_delay - $part_delay}]]
}

# Legalize, and keep the tap buffer and delay cells
detailed_placement
set_dont_touch [$tap getName]
foreach inst [$block getInsts] {
  if {[string match ${prefix}_delay* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}

# Read the constraints with the tree built, and repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin [flow_setting TOP_SETUP_MARGIN]
repair_timing -hold -hold_margin [flow_setting TOP_HOLD_MARGIN]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_stage_report htree {SS TT FF} [list \
  [format "partition tree  %.1f to %.1f ps below its tap (slow view)" $part_min $part_max] \
  [format "top tree        %.1f ps on average below its tap, %d delay cells" $top_delay $delay_cells]]

flow_hook htree_end
save_stage htree
