proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}]
}

# registers behind a net, through buffers and up to a number of gates
proc source_registers {net gates} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[is_register $inst]} {
    return [list $inst]
  }
  if {[is_buffer $inst]} {
    return [source_registers [[$inst findITerm A] getNet] $gates]
  }
  if {$gates == 0} {
    return {}
  }
  set sources {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend sources {*}[source_registers [$iterm getNet] [expr {$gates - 1}]]
    }
  }
  return $sources
}

# clock port behind a register, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[is_buffer $source]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port found behind [$inst getName]"
}

# the leaf gate that clocks a register, where a clock gate stands between
# its clock pin and another gate, or none
proc leaf_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gate {}
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      if {$gate ne ""} {
        return $gate
      }
      set gate $source
      set net [[$source findITerm CLK] getNet]
    } elseif {[is_buffer $source]} {
      set net [[$source findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Plain flops become their scan twins in place. The swap keeps name, D, CLK
# and QN, ties SE to the scan enable and leaves SI for the stitching.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regsub {^DFFHQN(x\d)} [$master getName] {SDFH\1} twin]} {
      continue
    }
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set nets {}
    foreach iterm [$inst getITerms] {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable
    if {$status ne "NONE"} {
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
    }
    incr count
  }
  puts "scan: $count flops swapped for their scan twins"
}

# A synchronizer is a group of the wrapper's stage[i] registers whose first
# stage takes its data, through the reset gate at most, from a register of
# another clock. Its stages stay in order and together on a chain, so that
# every stage but the last still drives only the next one and no chain ends
# inside a synchronizer.
proc scan_units {registers band} {
  set groups {}
  set banks {}
  set units {}
  foreach inst $registers {
    set name [string map {\\ {}} [$inst getName]]
    set leaf [leaf_gate $inst]
    if {[regexp {^(.*)\.stage\[(\d+)\](.*)$} $name -> prefix stage rest]} {
      dict set groups "$prefix.stage\[*\]$rest" $stage $inst
    } elseif {$leaf ne ""} {
      dict lappend banks $leaf $inst
    } else {
      lappend units [list [clock_root $inst] [list $inst]]
    }
  }

  # A bank behind a leaf gate is one unit, serpentine through its own
  # registers, so that shift paths stay on its own tree but where the chain
  # enters and leaves it.
  dict for {leaf members} $banks {
    set order [serpentine [lmap inst $members {list {} [list $inst]}] $band 1]
    lappend units [list [clock_root [lindex $members 0]] [lmap unit $order {lindex $unit 1 0}]]
  }
  puts "scan: [dict size $banks] banks behind leaf gates kept together"
  set count 0
  dict for {group stages} $groups {
    set ordered {}
    foreach stage [lsort -integer [dict keys $stages]] {
      lappend ordered [dict get $stages $stage]
    }
    set clock [clock_root [lindex $ordered 0]]
    set foreign 0
    foreach source [source_registers [[[lindex $ordered 0] findITerm D] getNet] 2] {
      if {[clock_root $source] ne $clock} {
        set foreign 1
      }
    }
    if {$foreign} {
      lappend units [list $clock $ordered]
      incr count
    } else {
      foreach inst $ordered {
        lappend units [list $clock [list $inst]]
      }
    }
  }
  puts "scan: $count synchronizers kept in stage order"
  return $units
}

proc unit_x {unit} {
  set sum 0
  foreach inst [lindex $unit 1] {
    incr sum [lindex [$inst getLocation] 0]
  }
  return [expr {$sum / [llength [lindex $unit 1]]}]
}

proc unit_y {unit} {
  set sum 0
  foreach inst [lindex $unit 1] {
    incr sum [lindex [$inst getLocation] 1]
  }
  return [expr {$sum / [llength [lindex $unit 1]]}]
}

proc unit_size {units} {
  set size 0
  foreach unit $units {
    incr size [llength [lindex $unit 1]]
  }
  return $size
}

# cut units sorted along one axis into parts of near equal register count
proc split_units {units parts} {
  set total [unit_size $units]
  set result {}
  set part {}
  set count 0
  foreach unit $units {
    lappend part $unit
    incr count [llength [lindex $unit 1]]
    if {$count * $parts >= $total * ([llength $result] + 1) && [llength $result] < $parts - 1} {
      lappend result $part
      set part {}
    }
  }
  lappend result $part
  return $result
}

# serpentine through bands of the given height, downward or upward
proc serpentine {units band down} {
  set rows {}
  foreach unit $units {
    dict lappend rows [expr {int([unit_y $unit] / $band)}] $unit
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$down} {
    set keys [lreverse $keys]
  }
  set order {}
  set east 1
  foreach key $keys {
    set row [lsort -command {apply {{a b} {expr {[unit_x $a] - [unit_x $b]}}}} [dict get $rows $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set east [expr {!$east}]
  }
  return $order
}

# Registers that the design's reset sets directly: with every reset
# synchronizer held in reset, their D input is a constant. The timer's
# constant propagation finds them from case analysis on the synchronizers'
# outputs, which is taken away again afterwards.
proc reset_registers {registers} {
  set block [ord::get_db_block]
  set asserted {}
  foreach inst [$block getInsts] {
    foreach {pin output} {RESETN 1 SETN 0} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [net_driver [$iterm getNet]]
      if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        lappend asserted [get_pins "[$inst getName]/QN"] $output
      }
    }
  }
  if {[llength $asserted] == 0} {
    error "no reset synchronizer found"
  }
  foreach {pin value} $asserted {
    set_case_analysis $value $pin
  }
  set reset {}
  foreach inst $registers {
    if {[sta::pin_sim_logic_value [get_pins "[$inst getName]/D"]] in {0 1}} {
      dict set reset $inst 1
    }
  }
  foreach {pin value} $asserted {
    unset_case_analysis $pin
  }
  puts "scan: [dict size $reset] registers set by the reset, [expr {[llength $asserted] / 2}] synchronizer stages"
  return $reset
}

# A chain whose last register has no reset leaves its scan output unknown
# after reset in functional mode. Such a chain takes the register with a
# reset that lies nearest its end, of any chain on its clock, as its last.
proc end_on_reset {orders reset} {
  set ends [lmap order $orders {lindex $order end}]
  set chosen {}
  set index -1
  foreach order $orders {
    incr index
    set last [lindex $order end]
    if {[llength [lindex $last 1]] == 1 && [dict exists $reset [lindex $last 1 0]]} {
      continue
    }
    set best {}
    foreach candidate [concat {*}$orders] {
      if {[llength [lindex $candidate 1]] != 1 || ![dict exists $reset [lindex $candidate 1 0]]
          || $candidate in $ends || $candidate in [dict values $chosen]} {
        continue
      }
      set distance [expr {abs([unit_x $candidate] - [unit_x $last]) + abs([unit_y $candidate] - [unit_y $last])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no register with a reset to end the chain after [[lindex $last 1 end] getName]"
    }
    dict set chosen $index $best
    puts [format "scan: %s ends a chain, %.1f um from its last register" [[lindex $best 1 0] getName] \
      [ord::dbu_to_microns $best_distance]]
  }

  set taken [dict values $chosen]
  set result {}
  set index -1
  foreach order $orders {
    incr index
    set kept {}
    foreach unit $order {
      if {$unit ni $taken} {
        lappend kept $unit
      }
    }
    if {[dict exists $chosen $index]} {
      lappend kept [dict get $chosen $index]
    }
    lappend result $kept
  }
  return $result
}

# Chains share a clock's registers in vertical strips of equal count. Each
# runs down the west half of its strip and back up the east half, so it starts
# and ends at the north edge beside the scan ports.
proc stitch_scan_chains {chains band} {
  set block [ord::get_db_block]
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  set reset [reset_registers $registers]
  set by_clock {}
  foreach unit [scan_units $registers $band] {
    dict lappend by_clock [lindex $unit 0] $unit
  }
  set chain_clocks {}
  dict for {index clock} $chains {
    dict lappend chain_clocks $clock $index
  }
  foreach clock [dict keys $by_clock] {
    if {![dict exists $chain_clocks $clock]} {
      error "scan registers on $clock have no chain"
    }
  }

  dict for {clock indexes} $chain_clocks {
    if {![dict exists $by_clock $clock]} {
      error "no scan registers on $clock"
    }
    set units [lsort -command {apply {{a b} {expr {[unit_x $a] - [unit_x $b]}}}} [dict get $by_clock $clock]]
    set orders {}
    foreach strip [split_units $units [llength $indexes]] {
      lassign [split_units $strip 2] west east
      lappend orders [concat [serpentine $west $band 1] [serpentine $east $band 0]]
    }

    foreach index $indexes order [end_on_reset $orders $reset] {
      set port [$block findBTerm "scan_in\[$index\]"]
      set net [$port getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $port connect $net
      }
      set length 0
      foreach unit $order {
        foreach inst [lindex $unit 1] {
          [$inst findITerm SI] connect $net
          set output [$inst findITerm QN]
          set net [$output getNet]
          if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_[$inst getName]"]
            $output connect $net
          }
          incr length
        }
      }

      # the scan output was tied low until now
      set port [$block findBTerm "scan_out\[$index\]"]
      set tie [$port getNet]
      $port disconnect
      $port connect $net
      if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
        set tie_cell [[lindex [$tie getITerms] 0] getInst]
        odb::dbNet_destroy $tie
        odb::dbInst_destroy $tie_cell
      }
      puts "scan: chain $index on $clock, $length registers"
    }
  }
}
