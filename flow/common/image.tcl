# Layout picture from a DEF
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEF) $::env(FLOW_MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Draw the whole die, cells and macros, without the supply grid
save_image -resolution 0.1 -display_option {{Nets/Power} 0} -display_option {{Nets/Ground} 0} $::env(FLOW_IMAGE)
puts "image: $::env(FLOW_IMAGE)"
