# Top global route and repair
source flow/common/views.tcl
source flow/common/macros.tcl
source flow/common/summary.tcl
source flow/top/timing.tcl

set ::clock_tree_built 1
load_corners htree {SS TT FF}
flow_hook groute_start

# Keep M5 off the register files' pin edge. Their pins are 24 nm squares
# 24 nm from the ends of their supply stripes, and a via dropped into a pin
# breaks the corner spacing to a stripe, which the router cannot mend. With
# M5 blocked it leaves the pins on M4 first.
set m5_pitch [[[ord::get_db_tech] findLayer M5] getPitch]
foreach inst [all_macros] {
  if {[[$inst getMaster] getName] ni [flow_setting TOP_MACROS]} {
    continue
  }
  set box [$inst getBBox]
  set pin [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm getSigType] eq "SIGNAL" ? $iterm : [continue]}}] 0] getBBox]
  set edge [expr {abs([$pin xMax] - [$box xMax]) < abs([$pin xMin] - [$box xMin]) ? [$box xMax] : [$box xMin]}]
  create_obstruction -layer M5 -region [list [microns [expr {$edge - $m5_pitch}]] [microns [$box yMin]] \
    [microns [expr {$edge + $m5_pitch / 2}]] [microns [$box yMax]]]
}

# Keep room for the H-tree's wide wires. The global router takes the tree
# without its rule, as one track a wire, so the detailed router had to jog
# level 1's wide M7 wire round signals in its column, which breaks M7's
# rect-only rule. Keep the signals out of the gcells under each tree wire:
# the trunk and level 1 run in an M7 column over their driver and level 2 in
# an M6 row through its driver.
set adjustment [flow_setting TOP_HTREE_ROUTE_ADJUSTMENT]
foreach net [htree_nets] {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      lassign [list $x $y] driver_x driver_y
    }
  }
  if {[string match *_level2_* [$net getName]]} {
    set_global_routing_region_adjustment [list [tcl::mathfunc::min {*}$xs] [expr {$driver_y - 0.05}] \
      [tcl::mathfunc::max {*}$xs] [expr {$driver_y + 0.05}]] -layer M6 -adjustment $adjustment
  } else {
    set_global_routing_region_adjustment [list [expr {$driver_x - 0.05}] [tcl::mathfunc::min {*}$ys] \
      [expr {$driver_x + 0.05}] [tcl::mathfunc::max {*}$ys]] -layer M7 -adjustment $adjustment
  }
}

# Route globally on M2 to M7, clock trunks on M6 and M7. The partitions'
# views block M1 to M5, so signals cross them on M6 and M7 only.
set signal_layers [flow_setting TOP_MIN_SIGNAL_LAYER]-[flow_setting TOP_MAX_LAYER]
set_routing_layers -signal $signal_layers -clock [flow_setting TOP_CLOCK_LAYERS]
set_global_routing_layer_adjustment $signal_layers [flow_setting TOP_ROUTE_ADJUSTMENT]
proc route_checked {} {
  set congestion [report_file groute_congestion.rpt]
  file delete $congestion
  without_htree_rule {
    global_route -congestion_report_file $congestion
  }
  lassign [congestion_summary $congestion] edges missing
  puts "groute: no overflow, $edges gcell edges over the adjusted capacity"
  return $edges
}
route_checked

# Even out the top's tree on the global routes, which delay some branches
# by up to 70 ps against the placement's estimate
estimate_parasitics -global_routing
without_htree_rule {
  repair_clock_tree -max_skew [flow_setting TOP_TREE_MAX_SKEW] -no_timing -judge_by skew
}

# Repair on the global routes, budgets at the new clock arrival
estimate_parasitics -global_routing
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [flow_setting TOP_SETUP_MARGIN]
repair_timing -hold -hold_margin [flow_setting TOP_HOLD_MARGIN]
detailed_placement
global_route -end_incremental
check_placement -verbose

# Route the repaired design again, stopping on any overflow
set crowded [route_checked]

# Lay the H-tree's guides straight. The router winds the trunk round the
# crowded foot and puts level 2 on M4 and M5, which the detailed router then
# follows. Each pin keeps the router's guides within its own gcell. The trunk
# and level 1 get a column of M7 over the driver and a row of M6 to each load,
# and level 2 a row of M6 through the driver and a column of M7 to each load.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set tech [ord::get_db_tech]
set layers [lmap name {M1 M2 M3 M4 M5 M6 M7} {$tech findLayer $name}]
lassign [lrange $layers 5 6] m6 m7
proc grid_index {value lines} {
  set index [lsearch -sorted -integer -bisect $lines [expr {round($value)}]]
  return [expr {max(0, min($index, [llength $lines] - 2))}]
}
proc gcell_box {columns rows} {
  set columns [lsort -integer $columns]
  set rows [lsort -integer $rows]
  return [odb::Rect [lindex $::grid_x [lindex $columns 0]] [lindex $::grid_y [lindex $rows 0]] \
    [lindex $::grid_x [expr {[lindex $columns end] + 1}]] [lindex $::grid_y [expr {[lindex $rows end] + 1}]]]
}
proc overlaps {first second} {
  return [expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
    [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}]
}
foreach net [htree_nets] {
  set cells {}
  foreach iterm [$net getITerms] {
    lassign [pin_centre $iterm] x y
    set cell [list [grid_index [dbu $x] $grid_x] [grid_index [dbu $y] $grid_y]]
    lappend cells $cell
    if {[$iterm isOutputSignal]} {
      lassign $cell driver_column driver_row
    }
  }
  set kept {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    foreach cell $cells {
      set own [gcell_box {*}$cell]
      if {[overlaps $box $own]} {
        lappend kept [list [$guide getLayer] [$guide getViaLayer] [odb::Rect \
          [expr {max([$box xMin], [$own xMin])}] [expr {max([$box yMin], [$own yMin])}] \
          [expr {min([$box xMax], [$own xMax])}] [expr {min([$box yMax], [$own yMax])}]]]
      }
    }
  }
  $net clearGuides
  foreach guide $kept {
    odb::dbGuide_create $net {*}$guide 0
  }

  # Stack each pin's gcell to M7 and join it to the driver
  foreach cell $cells {
    lassign $cell column row
    for {set index 0} {$index < 6} {incr index} {
      lassign [lrange $layers $index [expr {$index + 1}]] lower upper
      odb::dbGuide_create $net $lower $upper [gcell_box $column $row] 0
      odb::dbGuide_create $net $upper $lower [gcell_box $column $row] 0
    }
    if {[string match *_level2_* [$net getName]]} {
      odb::dbGuide_create $net $m6 $m6 [gcell_box [list $driver_column $column] $driver_row] 0
      odb::dbGuide_create $net $m6 $m7 [gcell_box $column $driver_row] 0
      odb::dbGuide_create $net $m7 $m6 [gcell_box $column $driver_row] 0
      odb::dbGuide_create $net $m7 $m7 [gcell_box $column [list $driver_row $row]] 0
    } else {
      odb::dbGuide_create $net $m7 $m7 [gcell_box $driver_column [list $driver_row $row]] 0
      odb::dbGuide_create $net $m7 $m6 [gcell_box $driver_column $row] 0
      odb::dbGuide_create $net $m6 $m7 [gcell_box $driver_column $row] 0
      odb::dbGuide_create $net $m6 $m6 [gcell_box [list $driver_column $column] $row] 0
    }
  }
  puts "groute: [$net getName] laid straight from gcell ($driver_column, $driver_row) to [llength $cells] pins"
}

estimate_parasitics -global_routing
write_stage_report groute {SS TT FF} [list \
  "overflow        0" \
  [format "crowded        %d gcell edges over the adjusted capacity, with free tracks" $crowded]]

flow_hook groute_end
save_stage groute
