# Hand-off abstract reader check

set design $::env(HANDOFF_DESIGN)
set failures 0

proc fail {message} {
  puts "readers: FAIL $message"
  incr ::failures
}

# Read the kit's technology and the block's LEF
read_lef $::env(KIT_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || $master eq ""} {
  puts "readers: FAIL $::env(HANDOFF_LEF) holds no macro $design"
  exit 1
}

# List the LEF's signal and supply pins
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    lappend lef_pins [$mterm getName]
  }
}
set lef_pins [lsort $lef_pins]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "readers: %s LEF: class %s, %.3f x %.3f um, %d signal pins, supplies %s" $design \
  [$master getType] [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] \
  [llength $lef_pins] [join [lsort $supplies] ", "]]
if {[$master getType] ne "BLOCK"} {
  fail "$design LEF is of class [$master getType], not BLOCK"
}
if {[llength $supplies] < 2} {
  fail "$design LEF has [llength $supplies] supply pins"
}

# Read each corner's Liberty view and match its pins to the LEF
foreach lib $::env(HANDOFF_LIBS) {
  if {[catch {read_liberty $lib} message]} {
    fail "$lib does not read: $message"
    continue
  }
  # Expect the library under the file's name, as the flow writes it
  set library [file rootname [file tail $lib]]
  set cell [get_lib_cells -quiet $library/$design]
  if {$cell eq ""} {
    fail "$lib holds no cell $library/$design"
    continue
  }
  # Skip bus names, which Liberty lists beside their bits
  set lib_pins {}
  foreach pin [get_lib_pins -quiet $library/$design/*] {
    set name [get_full_name $pin]
    if {[string first {[} $name] < 0 && [lsearch -glob $lef_pins "$name\\\[*"] >= 0} {
      continue
    }
    lappend lib_pins $name
  }
  set lib_pins [lsort -unique $lib_pins]
  set missing [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
  set extra [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
  puts "readers: $library: [llength $lib_pins] pins, [llength $missing] LEF pins missing, [llength $extra] not in the LEF"
  if {[llength $missing] > 0} {
    fail "$library lacks LEF pins [lrange $missing 0 4]"
  }
  if {[llength $extra] > 0} {
    fail "$library has pins that the LEF lacks: [lrange $extra 0 4]"
  }
}

if {$failures > 0} {
  puts "readers: $design abstract: FAIL ($failures)"
  exit 1
}
puts "readers: $design abstract: PASS"
