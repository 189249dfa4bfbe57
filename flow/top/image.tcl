# Pictures of the top layout

# Read the views and the layout
foreach lef $::env(FLOW_LEF) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set image [file rootname $::env(FLOW_IMAGE)]

# Hide the supply nets
set options {}
foreach option {{Nets/Power false} {Nets/Ground false}} {
  lappend options -display_option $option
}

# Draw the whole die
save_image -resolution 0.2 {*}$options $image.png
puts "image: $image.png"

# Draw the lowest 100 um of the spine, with 25 um of partition on each side
set units [$block getDbUnitsPerMicron]
set rows [$block getRows]
set left [expr {[tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] xMin}]] / double($units)}]
set right [expr {[tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] xMax}]] / double($units)}]
save_image -resolution 0.05 -area [list [expr {$left - 25}] 0 [expr {$right + 25}] 100] {*}$options ${image}_foot.png
puts "image: ${image}_foot.png"
