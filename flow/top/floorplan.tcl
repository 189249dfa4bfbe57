# Top floorplan
source flow/common/views.tcl
source flow/common/scan.tcl
source flow/common/macros.tcl
source flow/common/pins.tcl

set design $::env(FLOW_DESIGN)
set_thread_count $::env(THREADS)
read_layout_views
read_timing_views SS
read_verilog [flow_out synth.v]
link_design $design
flow_constraints $::env(FLOW_SDC)
flow_hook floorplan_start

# Swap every flop for its scan twin
scan_swap [flow_setting TOP_SCAN_ENABLE]

# Measure the standard cells and the top's own macros in the scan netlist
set block [ord::get_db_block]
set part_master [flow_setting TOP_PART_MASTER]
set parts [insts_of_master $part_master]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq $part_master} {
    continue
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set macros [sort_by_name $macros]
lassign [site_size $::env(KIT_SITE)] site_width row_height
lassign [master_size $part_master] part_width part_height
puts [format "floorplan: %d partitions of %.3f x %.3f um" [llength $parts] $part_width $part_height]
puts [format "floorplan: %.1f um2 of cells and %.1f um2 in %d macros" $cell_area $macro_area [llength $macros]]
if {[llength $parts] != 4} {
  error "floorplan: [llength $parts] instances of $part_master, where the 2 x 2 array needs 4"
}

# Put the partition rows on the M4 tracks, which carry their pins
set track_step [microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set margin [flow_setting TOP_MARGIN]
set channel [flow_setting TOP_CHANNEL]
set south_y [snap_up $margin $track_step]
set north_y [snap_up [expr {$south_y + $part_height + $channel}] $track_step]
set channel [expr {$north_y - $south_y - $part_height}]
set die_height [snap_up [expr {$north_y + $part_height + $margin}] $row_height]

# Size the spine for the utilization over its rows. Two rows are left free at
# each end so that no rail lies on the die's edge.
set utilization [flow_setting TOP_UTILIZATION]
set halo [flow_setting TOP_PART_HALO]
set row_inset [expr {2 * $row_height}]
set spine_height [expr {$die_height - 2 * $row_inset}]
set spine_width [snap_up [expr {($cell_area + $macro_area) / ($utilization * $spine_height)}] $site_width]
set fixed_width [flow_setting TOP_SPINE_WIDTH]
if {$fixed_width ne ""} {
  puts [format "floorplan: spine fixed at RTL freeze at %.3f um, where the cells ask for %.3f um" \
    $fixed_width $spine_width]
  set spine_width $fixed_width
}
set spine_left [snap_up [expr {$margin + $part_width + $halo}] $site_width]
set spine_right [expr {$spine_left + $spine_width}]
set die_width [expr {$spine_right + $halo + $part_width + $margin}]
puts [format "floorplan: spine %.3f x %.3f um for %.0f%% utilization" $spine_width $spine_height [expr {100 * $utilization}]]
puts [format "floorplan: die %.3f x %.3f um (%.2f:1), channel %.3f um, margin %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $channel $margin]
if {abs($die_width / $die_height / [flow_setting TOP_ASPECT] - 1.0) > 0.1} {
  puts [format "floorplan: warning: the partition outline gives a die of %.2f:1, where %.2f:1 is planned" \
    [expr {$die_width / $die_height}] [flow_setting TOP_ASPECT]]
}

# Start from a core as large as the die, then keep rows in the spine alone,
# so that the spine is the placement area
initialize_floorplan -site $::env(KIT_SITE) -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(KIT_TRACKS)
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set row_count [expr {round($spine_height / $row_height)}]
set site_count [expr {round($spine_width / $site_width)}]
for {set index 0} {$index < $row_count} {incr index} {
  set orientation [expr {$index % 2 ? "MX" : "R0"}]
  set y [expr {$row_inset + $index * $row_height}]
  odb::dbRow_create $block ROW_$index $site [dbu $spine_left] [dbu $y] $orientation HORIZONTAL \
    $site_count [$site getWidth]
}
puts [format "floorplan: %d rows of %d sites from (%.3f %.3f)" $row_count $site_count $spine_left $row_inset]

# Place the partitions in a 2 x 2 array, interface edges facing the spine
set places [list \
  [list $margin $south_y R0] \
  [list [expr {$spine_right + $halo}] $south_y MY] \
  [list $margin $north_y R0] \
  [list [expr {$spine_right + $halo}] $north_y MY]]
foreach name [flow_setting TOP_PART_ORDER] place $places {
  lassign $place x y orientation
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no partition instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro: %-12s %-3s at (%.3f %.3f) - (%.3f %.3f)" $name $orientation \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Give every macro a halo as its keep-out
proc set_halo {inst width} {
  set margin [dbu $width]
  odb::dbBox_create $inst $margin $margin $margin $margin
}
foreach name [flow_setting TOP_PART_ORDER] {
  set_halo [$block findInst $name] $halo
}

# Find cells by name, with their area
proc cells_matching {block patterns} {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        break
      }
    }
  }
  return [list $members $area]
}

# Find where the spine's free width starts between two heights, east of the
# obstacles there. Regions hold registers only, and their logic follows them.
proc free_left {obstacles spine_left bottom top} {
  set left $spine_left
  foreach box $obstacles {
    lassign $box x1 y1 x2 y2
    if {$y1 < $top - 1e-6 && $y2 > $bottom + 1e-6} {
      set left [expr {max($left, $x2)}]
    }
  }
  return $left
}

# Find the height of a band that holds an area from a start upwards, at the
# free width it meets there
proc band_height {obstacles spine_left spine_right start area utilization row_height} {
  set band [snap_up [expr {$area / ($utilization * ($spine_right - $spine_left))}] $row_height]
  for {set step 0} {$step < 4} {incr step} {
    set width [expr {$spine_right - [free_left $obstacles $spine_left $start [expr {$start + $band}]]}]
    set band [snap_up [expr {$area / ($utilization * max($width, 0.1))}] $row_height]
  }
  return $band
}

# Make a region of boxes and put its members in it
proc add_region {block name boxes members} {
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  }
  set group [odb::dbGroup_create $region $name]
  foreach member $members {
    $group addInst $member
  }
}

# Size the foot, the band along the pins that holds the port registers
set region_utilization [flow_setting TOP_REGION_UTILIZATION]
lassign [cells_matching $block [flow_setting TOP_FOOT]] foot_cells foot_area
set foot_top [expr {$row_inset + [snap_up [expr {$foot_area / ($region_utilization * $spine_width)}] $row_height]}]

# Stack the register files just north of the foot against the spine's west
# side, pins east
set macro_halo [flow_setting TOP_MACRO_HALO]
set y [snap_up [expr {$foot_top + $macro_halo}] $row_height]
foreach inst $macros {
  set name [$inst getName]
  place_macro -macro_name $name -location [list $spine_left $y] -orientation MY
  $inst setPlacementStatus FIRM
  set_halo $inst $macro_halo
  set box [$inst getBBox]
  puts [format "macro: %-40s MY  at (%.3f %.3f) - (%.3f %.3f)" $name \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  set y [snap_up [expr {[microns [$box yMax]] + 2 * $macro_halo}] $row_height]
}

# Block placement in the margins and the channel on both sides of the spine
create_blockage -region [list 0 0 [expr {$spine_left - $halo}] $die_height]
create_blockage -region [list [expr {$spine_right + $halo}] 0 $die_width $die_height]

# Cut the rows around the register files and put taps in the spine
tapcell -tapcell_master [flow_setting TOP_TAP_CELL] -endcap_master [flow_setting TOP_TAP_CELL] \
  -distance [flow_setting TOP_TAP_DISTANCE] -halo_width_x $macro_halo -halo_width_y $macro_halo

# Order the ports as the DMA neighbour has them, bit 0 first
set ports {}
foreach name [flow_setting TOP_PIN_ORDER] {
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set base $port
    set bit 0
    regexp {^(.*)\[([0-9]+)\]$} $port -> base bit
    if {$base eq $name} {
      lappend bits [list $bit $port]
    }
  }
  if {[llength $bits] == 0} {
    error "floorplan: no port $name"
  }
  lappend ports {*}[lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}
set signal_ports [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]
if {[llength $ports] != [llength $signal_ports]} {
  error "floorplan: the pin order names [llength $ports] of [llength $signal_ports] ports"
}

# Place the pins on the south edge, the centre pin on the spine's centre line
set pin_layer [flow_setting TOP_PIN_LAYER]
lassign [track_pattern $pin_layer] track_origin track_count track_step
set pin_pitch [expr {[flow_setting TOP_PIN_TRACKS] * $track_step}]
set spine_centre [expr {($spine_left + $spine_right) / 2.0}]
set centre_track [expr {round(([dbu $spine_centre] - $track_origin) / double($track_step))}]
set centre_x [expr {$track_origin + $centre_track * $track_step}]
set centre_index [lsearch -exact $ports [flow_setting TOP_PIN_CENTRE]]
foreach port $ports {
  set x [microns [expr {$centre_x + ([lsearch -exact $ports $port] - $centre_index) * $pin_pitch}]]
  place_pin -pin_name $port -layer $pin_layer -location [list $x 0] -force_to_die_boundary
}
puts [format "pins: %d on %s from x = %.3f to %.3f um at %.3f um, %s at %.3f um" [llength $ports] \
  $pin_layer [microns [expr {$centre_x - $centre_index * $pin_pitch}]] \
  [microns [expr {$centre_x + ([llength $ports] - 1 - $centre_index) * $pin_pitch}]] \
  [microns $pin_pitch] [flow_setting TOP_PIN_CENTRE] [microns $centre_x]]

# Hold the port registers in the foot
if {[llength $foot_cells] > 0} {
  add_region $block foot [list [list $spine_left $row_inset $spine_right $foot_top]] $foot_cells
}
puts [format "regions: foot holds %d cells (%.1f um2) in (%.3f %.3f) - (%.3f %.3f)" \
  [llength $foot_cells] $foot_area $spine_left $row_inset $spine_right $foot_top]

# Collect the foot and the register files, which the stations keep clear of
set least_width [flow_setting TOP_MIN_FREE_WIDTH]
set obstacles [list [list $spine_left $row_inset $spine_right $foot_top]]
foreach inst $macros {
  set box [$inst getBBox]
  lappend obstacles [list [microns [$box xMin]] [expr {[microns [$box yMin]] - $macro_halo}] \
    [snap_up [expr {[microns [$box xMax]] + $macro_halo}] $site_width] [expr {[microns [$box yMax]] + $macro_halo}]]
}

# Hold each row's stations halfway between the south edge and the partitions'
# pins, the west partition's below the east one's. Where the spine is too
# narrow there, the band moves just clear of what is in the way.
foreach {west_part east_part} [flow_setting TOP_PART_ORDER] {
  set pin_ys {}
  foreach iterm [[$block findInst $west_part] getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      set box [$iterm getBBox]
      lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  set pin_y [microns [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0}]]

  # Gather both partitions' station cells
  set members {}
  set areas {}
  foreach name [list $west_part $east_part] {
    regexp {([0-9]+)$} $name -> index
    lassign [cells_matching $block [lmap station [flow_setting TOP_STATIONS] {string cat $station $index .*}]] cells area
    if {[llength $cells] == 0} {
      error "floorplan: no station cells for $name"
    }
    lappend members $cells
    lappend areas $area
  }
  set total [expr {[lindex $areas 0] + [lindex $areas 1]}]

  # Take the band nearest the halfway line that is wide enough all along: one
  # centred on it, or one just clear of an obstacle
  set middle [expr {$pin_y / 2.0}]
  set starts [list [expr {$middle - $total / ($region_utilization * $spine_width) / 2.0}]]
  foreach box $obstacles {
    lappend starts [lindex $box 3] [expr {[lindex $box 1] - $total / ($region_utilization * $least_width)}]
  }
  set bottom ""
  foreach start $starts {
    set start [snap_up $start $row_height]
    set band [band_height $obstacles $spine_left $spine_right $start $total $region_utilization $row_height]
    set left [free_left $obstacles $spine_left $start [expr {$start + $band}]]
    if {$spine_right - $left >= $least_width && $start >= $row_inset &&
        $start + $band <= $row_inset + $spine_height &&
        ($bottom eq "" || abs($start + $band / 2.0 - $middle) < abs($bottom + $best_band / 2.0 - $middle))} {
      set bottom $start
      set best_band $band
    }
  }
  if {$bottom eq ""} {
    error "floorplan: no band of the spine has room for the stations of $west_part and $east_part"
  }

  # Split the band between the two partitions by their areas
  set left [free_left $obstacles $spine_left $bottom [expr {$bottom + $best_band}]]
  set band_bottom $bottom
  foreach name [list $west_part $east_part] cells $members area $areas {
    set height [snap_up [expr {$area / ($region_utilization * ($spine_right - $left))}] $row_height]
    add_region $block stations_$name [list [list $left $bottom $spine_right [expr {$bottom + $height}]]] $cells
    puts [format "regions: stations of %s hold %d cells (%.1f um2) in (%.3f %.3f) - (%.3f %.3f), pins centred at y = %.3f um" \
      $name [llength $cells] $area $left $bottom $spine_right [expr {$bottom + $height}] $pin_y]
    set bottom [expr {$bottom + $height}]
  }
  lappend obstacles [list $spine_left $band_bottom $spine_right $bottom]
}

# Report the outline
set taps [llength [insts_of_master [flow_setting TOP_TAP_CELL]]]
set report [open [report_file floorplan.rpt] w]
puts $report [format "die            %.3f x %.3f um (%.2f:1)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "partitions     %.3f x %.3f um, 4 instances" $part_width $part_height]
puts $report [format "spine          %.3f x %.3f um at x = %.3f um" $spine_width $spine_height $spine_left]
puts $report [format "margin         %.3f um, channel %.3f um, partition halo %.3f um" $margin $channel $halo]
puts $report [format "cell area      %.1f um2 in the scan netlist, and %d taps" $cell_area $taps]
puts $report [format "macro area     %.1f um2 in %d macros" $macro_area [llength $macros]]
puts $report [format "utilization    %.1f %% over the spine" [expr {100.0 * ($cell_area + $macro_area) / ($spine_width * $spine_height)}]]
puts $report [format "pins           %d on the south edge" [llength $ports]]
close $report

flow_hook floorplan_end
save_stage floorplan
