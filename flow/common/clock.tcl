# Clock tree helpers

# Give a buffer to each gated clock that drives registers straight from its
# gate, so that no branch is left without a tree
proc buffer_bare_gates {buffer_cell} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set gclk [$inst findITerm GCLK]
    if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
      continue
    }
    set net [$gclk getNet]
    set bare 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
        set bare 1
        break
      }
    }
    if {!$bare} {
      continue
    }
    set name [format "clock_gate_%d" $count]
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name $name -net_name $name
    incr count
  }
  puts "clock: $count gated clocks without a tree got a buffer"
  return $count
}
