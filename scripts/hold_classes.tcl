# Worst hold of each path class, as the flow times a routed database and as
# sign-off timed its run, in three steps: the flow's four scenes in one
# session of the router, each sign-off mode and corner in an OpenROAD session
# of its own, then the table from their rows.

set step $::env(HOLD_CLASSES_STEP)
set level $::env(HOLD_CLASSES_LEVEL)
set out $::env(HOLD_CLASSES_OUT)

proc need_file {path} {
  if {![file exists $path]} {
    error "missing input: $path"
  }
  return $path
}

# port groups of each level, by name patterns
set port_groups [dict create \
  ec_port {
    ref_* ref_*
    gain_* gain_*
    cfg_* cfg_*
    clean* clean*
    tone* tone*
    scan_* {scan_in* scan_out*}
    {stat_* outputs} stat_*
  } \
  soldotna_ec {
    ref_* ref_*
    tone* tone*
    clean* clean*
    APB {paddr* psel penable pwrite pwdata* prdata* pready pslverr irq}
    scan_* {scan_in* scan_out*}
  }]
set inner_classes [dict create \
  ec_port {{register to register} {SRAM inputs}} \
  soldotna_ec {{partition inputs} {partition outputs} {SRAM inputs} {register to register}}]
set sram_cell fakeram_256x128
set partition_cell ec_port

proc classes {level} {
  global port_groups inner_classes
  return [concat [dict keys [dict get $port_groups $level]] [dict get $inner_classes $level]]
}

# scenes of the flow and the sign-off folders that time the same case
set cases {
  ss func SS
  ff func FF
  shift_ss shift SS
  shift_ff shift FF
}

proc pins_of {cell_name direction} {
  set found {}
  foreach cell [get_cells -quiet -filter "ref_name == $cell_name" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == $direction"] {
      if {[get_property $pin lib_pin_name] ni {clk core_clk rx_clk}} {
        lappend found $pin
      }
    }
  }
  return $found
}

proc clock_pins_of {cell_name} {
  set found {}
  foreach cell [get_cells -quiet -filter "ref_name == $cell_name" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] in {clk core_clk rx_clk}} {
        lappend found $pin
      }
    }
  }
  return $found
}

# {class {from to}} of start and end pins, the ports of each group on
# either side; an empty side takes every pin
proc class_queries {level} {
  global port_groups sram_cell partition_cell
  set queries {}
  dict for {group patterns} [dict get $port_groups $level] {
    set inputs {}
    set outputs {}
    foreach pattern $patterns {
      foreach port [get_ports -quiet $pattern] {
        if {[get_property $port direction] eq "input"} {
          lappend inputs $port
        } else {
          lappend outputs $port
        }
      }
    }
    if {[llength $inputs] + [llength $outputs] == 0} {
      error "port group $group matches no port"
    }
    set sides {}
    if {[llength $inputs] > 0} {
      lappend sides [list $inputs {}]
    }
    if {[llength $outputs] > 0} {
      lappend sides [list {} $outputs]
    }
    dict set queries $group $sides
  }

  set macros [list $sram_cell $partition_cell]
  set launch [all_registers -clock_pins]
  set register_clocks {}
  foreach pin $launch {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macros} {
      lappend register_clocks $pin
    }
  }
  set register_data {}
  foreach pin [all_registers -data_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macros} {
      lappend register_data $pin
    }
  }
  set sram_inputs [pins_of $sram_cell input]
  dict set queries {SRAM inputs} [list [list $launch $sram_inputs]]
  dict set queries {register to register} [list [list $register_clocks $register_data]]
  if {$level eq "soldotna_ec"} {
    set partition_inputs [pins_of $partition_cell input]
    dict set queries {partition inputs} [list [list $launch $partition_inputs]]
    dict set queries {partition outputs} [list [list [clock_pins_of $partition_cell] \
      [concat $register_data $sram_inputs $partition_inputs]]]
  }
  return $queries
}

# worst hold path of each class: {class {slack endpoint startpoint}}, the
# slack in ps, or no entry where a class has no constrained path
proc class_worst {queries scene_option} {
  set found {}
  dict for {class sides} $queries {
    foreach side $sides {
      lassign $side from to
      set options {}
      if {[llength $from] > 0} {
        lappend options -from $from
      }
      if {[llength $to] > 0} {
        lappend options -to $to
      }
      foreach path [find_timing_paths -path_delay min -group_path_count 1 {*}$options {*}$scene_option] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
          continue
        }
        if {![dict exists $found $class] || $slack < [lindex [dict get $found $class] 0]} {
          dict set found $class [list $slack [get_full_name [get_property $path endpoint]] \
            [get_full_name [get_property $path startpoint]]]
        }
      }
    }
  }
  return $found
}

proc write_rows {channel side mode corner found} {
  dict for {class row} $found {
    lassign $row slack endpoint startpoint
    puts $channel [join [list $side $mode $corner $class [format %.2f $slack] $endpoint $startpoint] \t]
  }
}

# the flow's timing of its database, as its routed repair stage ends
if {$step eq "flow"} {
  source [file dirname [info script]]/../flow/$level/setup.tcl
  set database $::env(HOLD_CLASSES_DB)
  set timing $::env(HOLD_CLASSES_TIMING)
  set build [file dirname $database]
  set stage [file rootname [file tail $database]]
  set sdc_shift $::env(FLOW_SDC_SHIFT)
  set rules $kit/rcx_patterns.rules
  set views {}
  if {$level eq "soldotna_ec"} {
    set views [dict create ss [partition_views ss] ff [partition_views ff]]
  }

  # The constraint copies go to the output folder, never beside the database.
  file mkdir $out
  if {$timing eq "corners"} {
    load_stage_corners $stage {ss ff} $views
    if {$level eq "soldotna_ec"} {
      flow_estimate_rules $rules
    }
    set build $out
    set ::clock_tree_built 1
    read_corner_modes [list func $sdc_func shift $sdc_shift] [list flow_extract_parasitics $rules]
  } elseif {$timing eq "joint"} {
    # Release 1.2's flow: both corners in one mode and the SDC read ahead
    # of the extraction.
    if {$level eq "soldotna_ec"} {
      load_top $stage {ss ff}
      set build $out
      set ::clock_tree_built 1
      read_modes {ss ff}
    } else {
      load_stage $stage {ss ff}
      set build $out
      set ::clock_tree_built 1
      set_mode func
      read_constraints $sdc_func
      set_mode shift
      foreach corner {ss ff} {
        define_scene shift_$corner -mode shift -liberty [kit_liberty $corner]
      }
      read_constraints $sdc_shift
      set_mode func
    }
    flow_extract_parasitics $rules
  } else {
    error "no flow timing named $timing"
  }

  set queries [class_queries $level]
  set channel [open $out/flow.tsv w]
  foreach {scene mode corner} $cases {
    if {$scene ni [lmap entry [flow_scenes] {lindex $entry 1}]} {
      error "the flow's timing has no scene $scene"
    }
    write_rows $channel flow $mode $corner [class_worst $queries [list -scenes $scene]]
  }
  close $channel
  exit
}

# One mode and corner of a sign-off run, read as its timing script read it:
# the Liberty, the layout and the parasitics that it names, the SDC from the
# project's root, clocks propagated and the parasitics read again.
if {$step eq "signoff"} {
  set mode $::env(HOLD_CLASSES_MODE)
  set corner $::env(HOLD_CLASSES_CORNER)
  set folder [need_file $::env(HOLD_CLASSES_RUN)/timing/$mode/$corner]
  set channel [open [need_file $folder/sta.tcl]]
  set script [read $channel]
  close $channel
  namespace eval ::so {}
  foreach name {odb libs spef sdc vars root helper} {
    if {![regexp -line "^set ::so::$name \[^\n\]*\$" $script line]} {
      error "$folder/sta.tcl: no setting of $name"
    }
    eval $line
  }

  # A run made from another checkout names its root, which may be gone: its
  # constraints are then read from this project and its build from the
  # folder given.
  set root $::so::root
  if {[info exists ::env(HOLD_CLASSES_ROOT)] && $::env(HOLD_CLASSES_ROOT) ne ""} {
    set root [file normalize $::env(HOLD_CLASSES_ROOT)]
  }
  set build_folder $root/build
  if {[info exists ::env(HOLD_CLASSES_BUILD)] && $::env(HOLD_CLASSES_BUILD) ne ""} {
    set build_folder [file normalize $::env(HOLD_CLASSES_BUILD)]
  }
  proc relocate {path} {
    global root build_folder
    if {[string first $::so::root/build/ $path] == 0} {
      set path $build_folder/[string range $path [string length $::so::root/build/] end]
    } elseif {[string first $::so::root/ $path] == 0} {
      set path $root/[string range $path [string length $::so::root/] end]
    }
    return [need_file $path]
  }

  foreach lib $::so::libs {
    read_liberty [relocate $lib]
  }
  read_db [need_file $::so::odb]
  set spef [need_file $::so::spef]
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  source $::so::helper
  set ::clock_tree_built 1
  dict for {name value} $::so::vars {
    set ::$name $value
    set ::env($name) $value
  }
  set here [pwd]
  cd $root
  foreach file $::so::sdc {
    source [relocate $file]
  }
  cd $here
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /

  # This session must give the run's own worst hold.
  set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
  set recorded {}
  set channel [open [need_file $folder/sta.tsv]]
  while {[gets $channel line] >= 0} {
    if {[regexp {^worst\tmin\t(\S+)$} $line -> value]} {
      set recorded [expr {$value * 1000.0}]
    }
  }
  close $channel
  if {$recorded eq ""} {
    error "$folder/sta.tsv holds no worst hold"
  }
  if {abs($worst - $recorded) > 0.05} {
    error [format "%s %s: worst hold %.2f ps in this session, %.2f ps in the run" $mode $corner $worst $recorded]
  }

  set channel [open $out/signoff_${mode}_$corner.tsv w]
  write_rows $channel signoff $mode $corner [class_worst [class_queries $level] {}]
  close $channel
  puts [format "hold classes: sign-off %s %s, worst hold %.2f ps as in the run" $mode $corner $worst]
  exit
}

# The table: each class at each mode and corner, the flow's worst hold, the
# sign-off's and the gap, which must stay within the routed repair's margin.
if {$step eq "table"} {
  set margin $::env(HOLD_CLASSES_MARGIN)
  set class_margins {}
  foreach entry [split [expr {[info exists ::env(HOLD_CLASSES_CLASS_MARGINS)] ? $::env(HOLD_CLASSES_CLASS_MARGINS) : ""}] ";"] {
    if {$entry eq ""} {
      continue
    }
    if {![regexp {^([^=]+)=([0-9.]+)$} $entry -> name value]} {
      error "class margin not parsed: $entry"
    }
    dict set class_margins $name $value
  }
  set rows {}
  foreach file [concat [list $out/flow.tsv] [lmap {scene mode corner} $cases {
      format %s/signoff_%s_%s.tsv $out $mode $corner}]] {
    set channel [open [need_file $file]]
    while {[gets $channel line] >= 0} {
      set fields [split $line \t]
      if {[llength $fields] != 7} {
        error "$file: line not parsed: $line"
      }
      lassign $fields side mode corner class slack endpoint startpoint
      dict set rows $side $mode $corner $class [list $slack $endpoint $startpoint]
    }
    close $channel
  }

  set missing {}
  set over 0
  set worst_gap {}
  set table [open $out/hold_classes.txt w]
  puts $table [format "%s: worst hold by class (ps), flow %s against sign-off %s; routed repair margin %.1f ps%s" \
    $level $::env(HOLD_CLASSES_DB) $::env(HOLD_CLASSES_RUN) $margin \
    [join [lmap {name value} $class_margins {format ", %s %.1f ps" $name $value}] ""]]
  puts $table [format "%-20s %-6s %-6s %8s %8s %7s  %s" class mode corner flow signoff gap "sign-off's worst path"]
  foreach class [classes $level] {
    foreach {scene mode corner} $cases {
      set sides {}
      foreach side {flow signoff} {
        if {[dict exists $rows $side $mode $corner $class]} {
          dict set sides $side [dict get $rows $side $mode $corner $class]
        } else {
          lappend missing "$class, $mode $corner, $side"
        }
      }
      if {[dict size $sides] < 2} {
        continue
      }
      set flow [lindex [dict get $sides flow] 0]
      lassign [dict get $sides signoff] signoff endpoint startpoint
      set gap [expr {$flow - $signoff}]
      set verdict ""
      set limit [expr {[dict exists $class_margins $class] ? [dict get $class_margins $class] : $margin}]
      if {$gap > $limit} {
        set verdict [format " over the class's margin of %.1f ps" $limit]
        incr over
      }
      if {$worst_gap eq "" || $gap > $worst_gap} {
        set worst_gap $gap
      }
      puts $table [format "%-20s %-6s %-6s %8.2f %8.2f %7.2f  %s from %s%s" $class $mode $corner $flow $signoff $gap \
        $endpoint $startpoint $verdict]
    }
  }
  close $table
  set channel [open $out/hold_classes.txt]
  puts -nonewline [read $channel]
  close $channel
  if {[llength $missing] > 0} {
    puts "FAIL hold classes: no path in [join $missing {; }]"
    exit 1
  }
  if {$over > 0} {
    puts [format "FAIL hold classes: %d class cases read above sign-off by more than their margin, worst gap %.2f ps" \
      $over $worst_gap]
    exit 1
  }
  puts [format "PASS hold classes: every gap within its class's margin, worst gap %.2f ps" $worst_gap]
  exit
}

error "no step named $step"
