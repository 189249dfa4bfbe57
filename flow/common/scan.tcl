# Scan insertion by database edits

# Map the kit's flops to their scan twins by the start of the master's name
set scan_twins {DFFHQN SDFH DFFLQN SDFL}

proc scan_twin {master_name} {
  foreach {plain scan} $::scan_twins {
    if {[regsub "^${plain}(x\[0-9\]+_)" $master_name "${scan}\\1" twin]} {
      return $twin
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Tell whether an instance holds the asynchronous flop, and whether it is
# one of the instances that may (ASYNC_FLOP and ASYNC_FLOP_INSTS in the Makefile)
proc async_flop {inst} {
  if {![info exists ::env(ASYNC_FLOP)]} {
    return ""
  }
  if {![name_matches [[$inst getMaster] getName] $::env(ASYNC_FLOP)]} {
    return ""
  }
  return [expr {[name_matches [$inst getName] $::env(ASYNC_FLOP_INSTS)] ? "allowed" : "barred"}]
}

# Invert the scan enable once for the scan multiplexers
proc scan_enable_inverse {enable_net flop_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  regexp {_ASAP7_75t_[A-Z]+$} $flop_master flavour
  set master [$db findMaster INVx1$flavour]
  if {$master eq "NULL"} {
    error "scan: no master INVx1$flavour"
  }
  set inverse [odb::dbNet_create $block "[$enable_net getName]_inverse"]
  set inverter [odb::dbInst_create $block $master "scan_enable_inverter"]
  [$inverter findITerm A] connect $enable_net
  [$inverter findITerm Y] connect $inverse
  return $inverse
}

# Put a scan multiplexer in front of a flop with an asynchronous clear, which
# has no scan twin: an AO22 passes SI while the enable is high and D while its
# inverse is. The chain joins the multiplexer's A2 pin, which waits on the
# enable until the stitch.
proc scan_mux {inst enable_net inverse_net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  regexp {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] flavour
  set master [$db findMaster AO22x1$flavour]
  if {$master eq "NULL"} {
    error "scan: no master AO22x1$flavour"
  }
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set muxed [odb::dbNet_create $block "${name}_scan_d"]
  set mux [odb::dbInst_create $block $master "${name}_scan_mux"]
  [$mux findITerm A1] connect $enable_net
  [$mux findITerm A2] connect $enable_net
  [$mux findITerm B1] connect $inverse_net
  [$mux findITerm B2] connect $data
  [$mux findITerm Y] connect $muxed
  [$inst findITerm D] disconnect
  [$inst findITerm D] connect $muxed
  return $mux
}

# Find the multiplexer that scan_mux put in front of a flop
proc scan_mux_of {inst} {
  return [[ord::get_db_block] findInst "[$inst getName]_scan_mux"]
}

# Replace each flop by its scan twin under the same name, with SE on the enable.
# The flops with an asynchronous clear in ASYNC_SCAN_INSTS get a scan
# multiplexer instead; the synchronizers stay as they are, off the chains.
proc scan_swap {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $scan_enable]
  set swapped 0
  set kept {}
  set cleared 0
  set muxed 0
  set inverse_net "NULL"

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_scan_flop $inst]} {
      continue
    }
    switch [async_flop $inst] {
      allowed {
        if {[info exists ::env(ASYNC_SCAN_INSTS)] && [name_matches [$inst getName] $::env(ASYNC_SCAN_INSTS)]} {
          if {$inverse_net eq "NULL"} {
            set inverse_net [scan_enable_inverse $enable_net [[$inst getMaster] getName]]
          }
          scan_mux $inst $enable_net $inverse_net
          incr muxed
        } else {
          incr cleared
        }
        continue
      }
      barred {
        error "scan: [$inst getName] is a [$master getName], which only $::env(ASYNC_FLOP_INSTS) may hold"
      }
    }
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq ""} {
      if {[$master isSequential] && [$master findMTerm D] ne "NULL"} {
        lappend kept [$inst getName]
      }
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan: no master $twin_name"
    }

    # Note the connections, then rebuild the cell under its own name
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    $inst rename "${name}__plain"
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    incr swapped
  }

  puts "scan: $swapped flops swapped for scan flops"
  if {$muxed > 0} {
    puts "scan: $muxed flops with an asynchronous clear take a scan multiplexer"
  }
  if {$cleared > 0} {
    puts "scan: $cleared synchronizer flops stay off the chains"
  }
  foreach name $kept {
    puts "scan: warning: $name has no scan twin and stays off the chains"
  }
  return $swapped
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set next [$driver getFirstInput]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order one band of flops: west along its upper half, back east along its lower
# half, in columns that alternate their direction
proc band_order {flops column_width} {
  set ys {}
  foreach inst $flops {
    lappend ys [lindex [inst_center $inst] 1]
  }
  set ys [lsort -integer $ys]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]

  set upper {}
  set lower {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    set column [expr {$x / $column_width}]
    if {$y >= $middle} {
      lappend upper [list $column $y [$inst getName] $inst]
    } else {
      lappend lower [list $column $y [$inst getName] $inst]
    }
  }

  set order {}
  foreach {half direction} [list $upper decreasing $lower increasing] {
    set columns [lsort -unique -integer -$direction [lmap entry $half {lindex $entry 0}]]
    set rising 1
    foreach column $columns {
      set members [lsearch -all -inline -index 0 -integer $half $column]
      set members [lsort -index 2 $members]
      if {$rising} {
        set members [lsort -integer -increasing -index 1 $members]
      } else {
        set members [lsort -integer -decreasing -index 1 $members]
      }
      foreach entry $members {
        lappend order [lindex $entry 3]
      }
      set rising [expr {!$rising}]
    }
  }
  return $order
}

# Keep the flops of each clock net together, in the order that the first of
# each appears. A shift from one gated branch to another crosses the skew
# between them, which hold repair pays for with buffers.
proc group_by_clock_net {order} {
  set groups [dict create]
  foreach inst $order {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set grouped {}
  dict for {net members} $groups {
    lappend grouped {*}$members
  }
  return $grouped
}

# Keep a synchronizer's first stage off the end of a chain
proc move_off_end {chain patterns} {
  set last [lindex $chain end]
  if {![name_matches [$last getName] $patterns]} {
    return $chain
  }
  for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    if {![name_matches [$inst getName] $patterns]} {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  error "scan: every flop of a chain matches $patterns"
}

proc name_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Move an output port onto a new driver net, and drop the tie cell that drove it
proc move_output_port {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm connect $net
  if {$old eq "NULL" || $old eq $net || [llength [$old getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$old getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach driver $drivers {
    if {[$driver getFirstInput] eq "NULL"} {
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $old
}

# Stitch the scan flops of each clock into chains of equal length, in bands by
# location. Each chain is {scan_in scan_out clock_port}; the flow lists its
# chains from north to south.
proc scan_stitch {chains avoid_last {column_um 4.0} {by_clock_net 0}} {
  set block [ord::get_db_block]
  set column_width [dbu $column_um]

  # Gather the scan flops by clock port
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] && [scan_mux_of $inst] eq "NULL"} {
      continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    dict lappend by_clock $clock $inst
  }

  set chain_clocks [lsort -unique [lmap chain $chains {lindex $chain 2}]]
  foreach clock [dict keys $by_clock] {
    if {$clock ni $chain_clocks} {
      error "scan: [llength [dict get $by_clock $clock]] scan flops on clock '$clock', which no chain takes"
    }
  }

  set report {}
  foreach clock $chain_clocks {
    set clock_chains [lsearch -all -inline -index 2 $chains $clock]
    set flops {}
    if {[dict exists $by_clock $clock]} {
      set flops [dict get $by_clock $clock]
    }

    # Cut the flops into bands from north to south
    set sorted [lsort -integer -decreasing -index 1 [lmap inst $flops {
      list [lindex [inst_center $inst] 0] [lindex [inst_center $inst] 1] $inst
    }]]
    set count [llength $clock_chains]
    set total [llength $sorted]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $clock_chains $index] scan_in scan_out
      set end [expr {($index + 1) * $total / $count}]
      set band [lmap entry [lrange $sorted $start [expr {$end - 1}]] {lindex $entry 2}]
      set start $end

      # Connect scan_in, each output to the next SI, and the last one to scan_out
      set order [band_order $band $column_width]
      if {$by_clock_net} {
        set order [group_by_clock_net $order]
      }
      set order [move_off_end $order $avoid_last]
      set previous [port_net $scan_in]
      foreach inst $order {
        set mux [scan_mux_of $inst]
        if {$mux eq "NULL"} {
          [$inst findITerm SI] connect $previous
        } else {
          [$mux findITerm A2] disconnect
          [$mux findITerm A2] connect $previous
        }
        set previous [output_net $inst QN]
      }
      move_output_port $scan_out $previous
      lappend report [list $scan_in $scan_out $clock [llength $order]]
      puts "scan: chain $scan_in -> $scan_out on $clock, [llength $order] flops"
    }
  }
  return $report
}
