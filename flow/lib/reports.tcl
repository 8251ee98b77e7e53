proc report_stage {stage} {
  global build
  file mkdir $build/reports
  set file $build/reports/$stage.rpt
  sta::redirect_file_begin $file
  report_design_area
  report_units
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format end
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
  puts "$stage: [exec grep -m1 {^Design area} $file]"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
}

# Nearest clock gate above a clock pin, through buffers and inverters, or
# NULL where the walk reaches a port or other logic first.
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      return $source
    }
    if {![is_buffer $source]} {
      break
    }
    set net [[$source findITerm A] getNet]
  }
  return NULL
}

# Branch of a clock sink: walk up through buffers and inverters to a clock
# gate, which is a leaf gate if another gate lies above it (leaf) and the
# regional gate otherwise (gated), or to the clock port itself (the port's
# name).
proc clock_branch {iterm} {
  set gate [clock_gate_of $iterm]
  if {$gate ne "NULL"} {
    return [expr {[clock_gate_of [$gate findITerm CLK]] ne "NULL" ? "leaf" : "gated"}]
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return none
}

# midway between the early and late arrival of a rising clock edge
proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    return {}
  }
  return [expr {($early + $late) / 2.0}]
}

# Pin-to-sink latency of every register and macro clock pin, by branch, at
# one corner: {branch {pin latency ...}}. SRAM pins form a branch of their own.
proc clock_sink_latencies {corner} {
  set block [ord::get_db_block]
  set origin {}
  foreach port {core_clk rx_clk} {
    dict set origin $port [rise_arrival [get_ports $port] $corner]
  }
  set found {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    set branch [clock_branch $iterm]
    set port [expr {$branch eq "rx_clk" ? "rx_clk" : "core_clk"}]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set branch sram
    }
    set arrival [rise_arrival $pin $corner]
    if {$arrival eq ""} {
      continue
    }
    dict set found $branch $name [expr {$arrival - [dict get $origin $port]}]
  }
  return $found
}

# mean pin-to-sink latency at SS of the given core_clk sinks
proc sinks_mean {pins} {
  set origin [rise_arrival [get_ports core_clk] ss]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [rise_arrival $pin ss] - $origin}]
  }
  return [expr {$sum / [llength $pins]}]
}

# worst setup slack into the enables of the leaf clock gates, in ps
proc report_gate_enables {stage} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [clock_gate_of [$inst findITerm CLK]] ne "NULL"} {
      lappend pins [get_pins "[$inst getName]/ENA"]
    }
  }
  if {[llength $pins] == 0} {
    return
  }
  set worst {}
  foreach entry [flow_scenes] {
    set path [lindex [find_timing_paths -path_delay max -to $pins -scenes [lindex $entry 1]] 0]
    if {$path ne "" && ($worst eq "" || [get_property $path slack] < $worst)} {
      set worst [get_property $path slack]
    }
  }
  puts [format "clock: %s, %d leaf gates, worst enable setup slack %.1f ps" $stage [llength $pins] $worst]
}

proc latency_figures {latencies} {
  set values [dict values $latencies]
  set sum [tcl::mathop::+ {*}$values]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {$sum / [llength $values]}]]
}

# per-branch insertion table, into the stage's clock report and the log
proc report_clock_sinks {stage corners} {
  global build
  file mkdir $build/reports
  set channel [open $build/reports/${stage}_clock.rpt w]
  puts $channel [format "%-8s %-10s %6s %8s %8s %8s %8s" corner branch sinks min max mean spread]
  foreach corner $corners {
    dict for {branch latencies} [clock_sink_latencies $corner] {
      lassign [latency_figures $latencies] count least most mean
      set line [format "%-8s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $corner $branch $count $least $most $mean \
        [expr {$most - $least}]]
      puts $channel $line
      puts "clock: $line"
    }
  }
  close $channel
}

# setup and hold by mode and corner, in ps; returns the worst of each
proc report_scene_slacks {stage} {
  global build
  file mkdir $build/reports
  set channel [open $build/reports/${stage}_slack.rpt w]
  set worst_setup {}
  set worst_hold {}
  puts $channel [format "%-6s %-8s %9s %10s %9s %10s" mode scene setup_wns setup_tns hold_wns hold_tns]
  foreach entry [flow_scenes] {
    lassign $entry scene name mode
    set figures {}
    foreach side {max min} {
      lappend figures [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    }
    lassign $figures setup setup_tns hold hold_tns
    set line [format "%-6s %-8s %9.1f %10.1f %9.1f %10.1f" $mode $name {*}$figures]
    puts $channel $line
    puts "timing: $line"
    if {$worst_setup eq "" || $setup < $worst_setup} {
      set worst_setup $setup
    }
    if {$worst_hold eq "" || $hold < $worst_hold} {
      set worst_hold $hold
    }
  }
  close $channel
  return [list $worst_setup $worst_hold]
}
