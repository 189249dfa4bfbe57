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

# Find the register-file row's macros, in the order of their masters
set mid_macros {}
set mid_height 0.0
foreach master_name [flow_setting PART_MID_ROW_MASTERS] {
  set insts [insts_of_master $master_name]
  if {[llength $insts] == 0} {
    continue
  }
  set mid_height [expr {max($mid_height, [lindex [master_size $master_name] 1])}]
  lappend mid_macros {*}$insts
}

# Derive the outline from the top's aspect. The four instances stand in a
# 2 x 2 array around the spine. With the core's area A and width W, and an
# outline of w = W + 2 e by h = A / W + 2 e for the core margin e, the top is
#   (2 w + spine + 2 margin) / (2 h + channel + 2 margin) = aspect,
# which is a quadratic in W. A size set at RTL freeze replaces the derivation.
set utilization [flow_setting PART_UTILIZATION]
set margin [flow_setting PART_CORE_MARGIN]
set pin_groups [pin_groups [flow_setting PART_PIN_GROUPS]]
set pin_count [llength [concat {*}$pin_groups]]
set pin_span [expr {$pin_count * [flow_setting PART_PIN_PITCH] + [llength $pin_groups] * [flow_setting PART_PIN_GROUP_GAP] + 4.0}]
set core_area [expr {max(($cell_area + $macro_area) / $utilization, 100.0)}]
set aspect [flow_setting PART_TOP_ASPECT]
set spine [flow_setting PART_TOP_SPINE]
set channel_top [flow_setting PART_TOP_CHANNEL]
set margin_top [flow_setting PART_TOP_MARGIN]
set linear [expr {4 * $margin + $spine + 2 * $margin_top - $aspect * (4 * $margin + $channel_top + 2 * $margin_top)}]
set derived_width [expr {(-$linear + sqrt($linear * $linear + 16 * $aspect * $core_area)) / 4}]
set least_width $sram_row_width
set least_height [expr {max($pin_span, $sram_height + $mid_height + 10.0)}]
set fixed_size [flow_setting PART_CORE_SIZE]
if {[llength $fixed_size] == 2} {
  lassign $fixed_size core_width core_height
  set source "fixed at RTL freeze"
} else {
  set core_width [snap_up [expr {max($derived_width, $least_width)}] $site_width]
  set core_height [snap_up [expr {max($core_area / $core_width, $least_height)}] $row_height]
  set source "derived from the cell area"
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set top_width [expr {2 * $die_width + $spine + 2 * $margin_top}]
set top_height [expr {2 * $die_height + $channel_top + 2 * $margin_top}]
set derivation [list \
  [format "cells and macros  %.1f + %.1f um2 at %.0f %% gives a core of %.1f um2" \
    $cell_area $macro_area [expr {100 * $utilization}] $core_area] \
  [format "top around them   aspect %.2f, spine with halos %.2f um, channel %.2f um, margins %.2f um" \
    $aspect $spine $channel_top $margin_top] \
  [format "core width        %.3f um solves the aspect (at least %.3f um for the macro rows)" \
    $derived_width $least_width] \
  [format "core              %.3f x %.3f um, %s" $core_width $core_height $source] \
  [format "top die           %.1f x %.1f um, %.2f:1" $top_width $top_height [expr {$top_width / $top_height}]]]
foreach line $derivation {
  puts "floorplan: $line"
}

initialize_floorplan -site $::env(KIT_SITE) -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(KIT_TRACKS)

set core_left $margin
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set blockages {}

# Place the SRAM row along the north edge, under a corridor for wires: each
# pair faces across its channel
set x $core_left
set y [expr {$core_top - [flow_setting PART_SRAM_ROW_CORRIDOR] - $sram_height}]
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
}
set sram_row_east $x

# Place the register-file row under the SRAM row from the west, pins facing
# east, each macro's pins facing the next one across a gap. Most wires of the
# partition run east and west below the SRAM row, and a row that reached
# further east stood across their way.
set mid_top [expr {$sram_row_bottom - [flow_setting PART_MID_ROW_GAP]}]
set x $core_left
foreach inst $mid_macros {
  lassign [master_size [[$inst getMaster] getName]] width height
  set box [place_fixed $inst [snap_up $x $site_width] [expr {$mid_top - $height}] MY "" $mid_top]
  set x [expr {[lindex $box 2] + [flow_setting PART_MID_ROW_SPACING]}]
}

# Cut the corridor over the SRAM row out of the rows before the taps go in.
# It carries the wires from one pin channel to the next, the tree's among
# them, which would detour through the channel mouths if cells crowded it.
# Rows that tapcell left there kept cells but lost their taps over the SRAMs.
set halo [flow_setting PART_MACRO_HALO]
set sram_top [tcl::mathfunc::max {*}[lmap inst $srams {microns [[$inst getBBox] yMax]}]]
set corridor_east [snap_up [expr {$sram_row_east + $halo}] $site_width]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] < $sram_top} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set row_y [$box yMin]
  set east_end [$box xMax]
  odb::dbRow_destroy $row
  set sites [expr {($east_end - [dbu $corridor_east]) / $spacing}]
  if {$sites * $spacing >= [dbu [flow_setting PART_ROW_MIN_WIDTH]]} {
    odb::dbRow_create $block $name $site [dbu $corridor_east] $row_y $orient HORIZONTAL $sites $spacing
  }
}

# Cut the rows around the macros and insert taps; row pieces too short for a
# tap of their own are dropped
tapcell -tapcell_master [flow_setting PART_TAP_CELL] -endcap_master [flow_setting PART_TAP_CELL] \
  -distance [flow_setting PART_TAP_DISTANCE] -halo_width_x $halo -halo_width_y $halo \
  -row_min_width [flow_setting PART_ROW_MIN_WIDTH]

# Keep cells out of the pin channels, whose wires fill the mouths. Only the
# north end of each keeps its rows, under a soft blockage, for the tree's
# buffers that stand next to the SRAM clock pins.
set open_top [flow_setting PART_CHANNEL_OPEN_TOP]
set dropped 0
foreach box $blockages {
  lassign $box x1 y1 x2 y2
  set closed [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu [expr {$y2 - $open_top}]]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [box_inside [$inst getBBox] $closed]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach row [$block getRows] {
    if {[box_inside [$row getBBox] $closed]} {
      odb::dbRow_destroy $row
      incr dropped
    }
  }
  create_blockage -region [list $x1 [expr {$y2 - $open_top}] $x2 $y2] -soft
}
puts "floorplan: $dropped rows dropped from the pin channels"

# Place the pins on the east edge, north to south, with clk at the middle
place_pin_groups right [flow_setting PART_PIN_LAYER] [expr {$core_top - 2.0}] [expr {$core_bottom + 2.0}] \
  [flow_setting PART_PIN_PITCH] [flow_setting PART_PIN_GROUP_GAP] [flow_setting PART_PIN_GROUPS] \
  [flow_setting PART_PIN_CENTRE]

# Report the outline
set taps [llength [insts_of_master [flow_setting PART_TAP_CELL]]]
set report [open [report_file floorplan.rpt] w]
foreach line $derivation {
  puts $report $line
}
puts $report [format "die            %.3f x %.3f um" $die_width $die_height]
puts $report [format "core           %.3f x %.3f um at (%.3f %.3f)" $core_width $core_height $margin $margin]
puts $report [format "cell area      %.1f um2 in the scan netlist, and %d taps" $cell_area $taps]
puts $report [format "macro area     %.1f um2 in %d macros" $macro_area [llength [all_macros]]]
puts $report [format "utilization    %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "pins           %d" $pin_count]
close $report

flow_hook floorplan_end
save_stage floorplan
