# Provisional partition abstract

lassign $argv rtl_file width height out_dir
file mkdir $out_dir
set cell txs_part

# Read the port list from the RTL
set handle [open $rtl_file]
set text [read $handle]
close $handle
set ports {}
set buses {}
set pattern {(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*([A-Za-z_][A-Za-z0-9_]*)}
foreach {match direction range msb lsb name} [regexp -all -inline $pattern $text] {
  if {$range eq ""} {
    lappend ports [list $name $direction ""]
    lappend buses [list $name $direction 0]
  } else {
    lappend buses [list $name $direction [expr {$msb - $lsb + 1}]]
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
      lappend ports [list $name $direction $bit]
    }
  }
}
puts "provisional: [llength $ports] port bits of $cell from $rtl_file"

# Spread the signal pins over the east edge, clk at its middle
set pin_layer M4
set pin_depth 0.384
set pin_width 0.024
set track 0.048
set track_offset 0.012
set signals [lsearch -all -inline -not -index 0 $ports clk]
set slots [expr {[llength $signals] + 1}]
set pitch [expr {floor(($height - 4.0) / $slots / $track) * $track}]
set first [expr {$track_offset + round(($height - ($slots - 1) * $pitch) / 2.0 / $track) * $track}]
set middle [expr {$track_offset + round($height / 2.0 / $track) * $track}]
set places {}
set slot 0
set index 0
while {$index < [llength $signals]} {
  set y [expr {$first + $slot * $pitch}]
  incr slot
  if {abs($y - $middle) < $pitch / 2.0} {
    continue
  }
  lappend places [list [lindex $signals $index] $y]
  incr index
}
lappend places [list {clk input {}} $middle]
puts [format "provisional: pins on %s at %.3f um, clk at y = %.3f" $pin_layer $pitch $middle]

# Lay M5 supply straps across the whole height
set strap_width 0.24
set strap_pitch 10.8
set straps {}
for {set x 2.7} {$x + $strap_width < $width - 1.0} {set x [expr {$x + $strap_pitch}]} {
  lappend straps VDD $x
  lappend straps VSS [expr {$x + $strap_pitch / 2.0}]
}

# Write the LEF
set lef [open [file join $out_dir $cell.lef] w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $cell\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $cell 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]
foreach place $places {
  lassign $place port y
  lassign $port name direction bit
  set pin [expr {$bit eq "" ? $name : "$name\[$bit\]"}]
  set use [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}]
  puts $lef "  PIN $pin\n    DIRECTION [string toupper $direction] ;\n    USE $use ;"
  puts $lef "    PORT\n      LAYER $pin_layer ;"
  puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {$width - $pin_depth}] \
    [expr {$y - $pin_width / 2.0}] $width [expr {$y + $pin_width / 2.0}]]
  puts $lef "    END\n  END $pin"
}
foreach {net use} {VDD POWER VSS GROUND} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
  foreach {strap_net x} $straps {
    if {$strap_net eq $net} {
      puts $lef [format "        RECT %.3f 0.000 %.3f %.3f ;" $x [expr {$x + $strap_width}] $height]
    }
  }
  puts $lef "    END\n  END $net"
}

# Block M1 to M3 fully, M4 short of the pins and M5 between the straps
puts $lef "  OBS"
foreach layer {M1 M2 M3} {
  puts $lef [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;" $layer $width $height]
}
puts $lef [format "    LAYER M4 ;\n      RECT 0.000 0.000 %.3f %.3f ;" [expr {$width - $pin_depth - 0.1}] $height]
puts $lef "    LAYER M5 ;"
set left 0.0
foreach {strap_net x} [lsort -real -stride 2 -index 1 $straps] {
  puts $lef [format "      RECT %.3f 0.000 %.3f %.3f ;" $left [expr {$x - 0.1}] $height]
  set left [expr {$x + $strap_width + 0.1}]
}
puts $lef [format "      RECT %.3f 0.000 %.3f %.3f ;" $left $width $height]
puts $lef "  END\nEND $cell\n\nEND LIBRARY"
close $lef

# Write the Liberty view at the slow corner
# These figures are guesses that only hold until the partition's own views
# exist, so no result timed against them counts.
set setup_ps 60.0
set hold_ps 15.0
set clock_to_output_ps 180.0
set output_slew_ps 25.0
set input_cap_ff 1.0
set types ""
foreach width [lsort -integer -unique [lmap bus $buses {lindex $bus 2}]] {
  if {$width > 0} {
    append types "  type (bus_$width) \{\n    base_type : array ;\n    data_type : bit ;\n"
    append types "    bit_width : $width ;\n    bit_from : [expr {$width - 1}] ;\n    bit_to : 0 ;\n    downto : true ;\n  \}\n"
  }
}
set lib [open [file join $out_dir ${cell}_SS.lib] w]
puts $lib "library (${cell}_SS) {
  delay_model : table_lookup ;
  time_unit : \"1ps\" ;
  voltage_unit : \"1V\" ;
  current_unit : \"1mA\" ;
  leakage_power_unit : \"1nW\" ;
  capacitive_load_unit (1, ff) ;
  pulling_resistance_unit : \"1kohm\" ;
  nom_process : 1 ;
  nom_temperature : 100 ;
  nom_voltage : 0.63 ;
  operating_conditions (PVT_0P63V_100C) {
    process : 1 ;
    temperature : 100 ;
    voltage : 0.63 ;
  }
  default_operating_conditions : PVT_0P63V_100C ;
  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  slew_lower_threshold_pct_rise : 10 ;
  slew_upper_threshold_pct_rise : 90 ;
  slew_lower_threshold_pct_fall : 10 ;
  slew_upper_threshold_pct_fall : 90 ;
  slew_derate_from_library : 1 ;
  default_max_transition : 320 ;
$types  cell ($cell) {
    area : [format %.3f [expr {$width * $height}]] ;
    is_macro_cell : true ;
    dont_touch : true ;
    dont_use : true ;
    pg_pin (VDD) { pg_type : primary_power ; voltage_name : VDD ; }
    pg_pin (VSS) { pg_type : primary_ground ; voltage_name : VSS ; }"
foreach bus $buses {
  lassign $bus name direction width
  if {$width == 0} {
    puts $lib "    pin ($name) \{\n      direction : $direction ;"
  } else {
    puts $lib "    bus ($name) \{\n      bus_type : bus_$width ;\n      direction : $direction ;"
  }
  if {$direction eq "input"} {
    puts $lib "      capacitance : $input_cap_ff ;"
  }
  if {$name eq "clk"} {
    puts $lib "      clock : true ;\n    \}"
    continue
  }
  if {$direction eq "input"} {
    foreach {type value} [list setup_rising $setup_ps hold_rising $hold_ps] {
      puts $lib [string map [list @TYPE@ $type @VALUE@ $value] {      timing () {
        related_pin : "clk" ;
        timing_type : @TYPE@ ;
        rise_constraint (scalar) { values ("@VALUE@") ; }
        fall_constraint (scalar) { values ("@VALUE@") ; }
      }}]
    }
  } else {
    puts $lib [string map [list @DELAY@ $clock_to_output_ps @SLEW@ $output_slew_ps] {      max_capacitance : 40 ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        cell_rise (scalar) { values ("@DELAY@") ; }
        cell_fall (scalar) { values ("@DELAY@") ; }
        rise_transition (scalar) { values ("@SLEW@") ; }
        fall_transition (scalar) { values ("@SLEW@") ; }
      }}]
  }
  puts $lib "    \}"
}
puts $lib "  }\n}"
close $lib
puts "provisional: wrote $cell.lef and ${cell}_SS.lib in $out_dir"
