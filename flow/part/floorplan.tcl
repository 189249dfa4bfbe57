# Partition floorplan
source flow/common/views.tcl
source flow/common/scan.tcl
source flow/common/macros.tcl
source flow/common/pins.tcl

# Read the netlist with its views and constraints
set design $::env(FLOW_DESIGN)
set_thread_count $::env(THREADS)
read_layout_views
read_timing_views SS
read_verilog [flow_out synth.v]
link_design $design
flow_constraints $::env(FLOW_SDC)
flow_hook floorplan_start

# Swap every flop for its scan twin
scan_swap [flow_setting PART_SCAN_ENABLE]

# Measure the scan netlist
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign [site_size $::env(KIT_SITE)] site_width row_height

# Find the SRAM row's macros and pair them by address
set sram_master [flow_setting PART_SRAM_ROW_MASTER]
set channel [flow_setting PART_SRAM_CHANNEL]
set srams [insts_of_master $sram_master]
set sram_pairs [pair_by_net $srams {addr_in[0]}]
set sram_width 0.0
set sram_height 0.0
if {[llength $srams] > 0} {
  lassign [master_size $sram_master] sram_width sram_height
}
set sram_row_width 0.0
foreach pair $sram_pairs {
  set sram_row_width [expr {$sram_row_width + [llength $pair] * $sram_width + ([llength $pair] - 1) * $channel}]
}

# Find the register-file row's macros: pairs of a master that comes more than once
set mid_pairs {}
set mid_singles {}
set mid_height 0.0
foreach master_name [flow_setting PART_MID_ROW_MASTERS] {
  set insts [insts_of_master $master_name]
  if {[llength $insts] == 0} {
    continue
  }
  set mid_height [expr {max($mid_height, [lindex [master_size $master_name] 1])}]
  if {[llength $insts] == 1} {
    lappend mid_singles [lindex $insts 0]
    continue
  }
  set pin [expr {[[lindex $insts 0] findITerm {raddr_in[0]}] ne "NULL" ? {raddr_in[0]} : {addr_in[0]}}]
  foreach pair [pair_by_net $insts $pin] {
    if {[llength $pair] == 2} {
      lappend mid_pairs $pair
    } else {
      lappend mid_singles [lindex $pair 0]
    }
  }
}

# Derive the outline. The width is the SRAM row's; the height gives the
# utilization and leaves room for the pins below the row on the east edge.
set utilization [flow_setting PART_UTILIZATION]
set pin_groups [pin_groups [flow_setting PART_PIN_GROUPS]]
set pin_count [llength [concat {*}$pin_groups]]
set pin_span [expr {$pin_count * [flow_setting PART_PIN_PITCH] + [llength $pin_groups] * [flow_setting PART_PIN_GROUP_GAP] + 4.0}]
set core_area [expr {max(($cell_area + $macro_area) / $utilization, 100.0)}]
if {$sram_row_width > 0} {
  set core_width [snap_up $sram_row_width $site_width]
} else {
  set core_width [snap_up [expr {sqrt($core_area)}] $site_width]
}
set least_height [expr {max($sram_height + $pin_span, $sram_height + $mid_height + 10.0)}]
set core_height [snap_up [expr {max($core_area / $core_width, $least_height)}] $row_height]
set margin [flow_setting PART_CORE_MARGIN]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $::env(KIT_SITE) -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(KIT_TRACKS)

set core_left $margin
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set blockages {}

# Place the SRAM row along the north edge: each pair faces across its channel
set x $core_left
set y [expr {$core_top - $sram_height}]
set junctions {}
set sram_row_bottom $core_top
foreach pair $sram_pairs {
  if {[llength $pair] == 1} {
    set box [place_fixed [lindex $pair 0] $x $y MY]
    set sram_row_bottom [expr {min($sram_row_bottom, [lindex $box 1])}]
    set x [expr {$x + $sram_width}]
    continue
  }
  lassign $pair left right
  set west [place_fixed $left $x $y MY]
  set east [place_fixed $right [expr {$x + $sram_width + $channel}] $y R0]
  lappend blockages [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $east 3]]
  set sram_row_bottom [expr {min($sram_row_bottom, [lindex $west 1], [lindex $east 1])}]
  set x [expr {$x + 2 * $sram_width + $channel}]
  lappend junctions $x
}

# Place the register files in facing pairs under the junctions of the SRAM
# pairs, so that the SRAM channels open onto the logic between them
set mid_top [expr {$sram_row_bottom - [flow_setting PART_MID_ROW_GAP]}]
set junctions [lrange $junctions 0 end-1]
if {[llength $mid_pairs] > [llength $junctions]} {
  error "floorplan: [llength $mid_pairs] register-file pairs for [llength $junctions] junctions under the SRAM row"
}
foreach pair $mid_pairs junction [lrange $junctions 0 [expr {[llength $mid_pairs] - 1}]] {
  lassign $pair left right
  lassign [master_size [[$left getMaster] getName]] width height
  set x [snap_down [expr {$junction - $width - $channel / 2.0}] $site_width]
  set y [expr {$mid_top - $height}]
  set west [place_fixed $left $x $y MY "" $mid_top]
  set east [place_fixed $right [expr {$x + $width + $channel}] $y R0 "" $mid_top]
  lappend blockages [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $east 3]]
}

# Place single macros from the west edge, pins facing east
set x $core_left
foreach inst $mid_singles {
  lassign [master_size [[$inst getMaster] getName]] width height
  place_fixed $inst $x [expr {$mid_top - $height}] MY "" $mid_top
  set x [expr {$x + $width}]
}

# Keep the pin channels free of cells
foreach box $blockages {
  create_blockage -region $box
}

# Cut the rows around the macros and insert taps; row pieces too short for a
# tap of their own are dropped
set halo [flow_setting PART_MACRO_HALO]
tapcell -tapcell_master [flow_setting PART_TAP_CELL] -endcap_master [flow_setting PART_TAP_CELL] \
  -distance [flow_setting PART_TAP_DISTANCE] -halo_width_x $halo -halo_width_y $halo \
  -row_min_width [flow_setting PART_ROW_MIN_WIDTH]

# Place the pins on the east edge below the SRAM row, north to south
place_pin_groups right [flow_setting PART_PIN_LAYER] [expr {$sram_row_bottom - 2.0}] [expr {$core_bottom + 2.0}] \
  [flow_setting PART_PIN_PITCH] [flow_setting PART_PIN_GROUP_GAP] [flow_setting PART_PIN_GROUPS]

# Report the outline
set taps [llength [insts_of_master [flow_setting PART_TAP_CELL]]]
set report [open [report_file floorplan.rpt] w]
puts $report [format "die            %.3f x %.3f um" $die_width $die_height]
puts $report [format "core           %.3f x %.3f um at (%.3f %.3f)" $core_width $core_height $margin $margin]
puts $report [format "cell area      %.1f um2 in the scan netlist, and %d taps" $cell_area $taps]
puts $report [format "macro area     %.1f um2 in %d macros" $macro_area [llength [all_macros]]]
puts $report [format "utilization    %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "pins           %d" $pin_count]
close $report

flow_hook floorplan_end
save_stage floorplan
