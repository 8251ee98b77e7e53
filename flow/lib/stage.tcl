proc save_stage {stage} {
  global build
  file mkdir $build
  write_db $build/$stage.odb
  write_def $build/$stage.def
  write_verilog $build/$stage.v
}

proc load_stage {stage corners} {
  global build blocks
  read_kit $corners $blocks
  read_db $build/$stage.odb
  kit_settings
}

# A stage timed at several corners, the scenes left to read_corner_modes
proc load_stage_corners {stage corners {views {}}} {
  global build scene_libraries
  set scene_libraries [read_kit_corners $corners $views]
  read_db $build/$stage.odb
  kit_settings
}

# Each mode is timed at each corner in a timing mode of its own (func_ss,
# shift_ff and so on) with one scene, named after the corner in func and
# MODE_CORNER otherwise. The SDC's port budgets count from the register
# nearest the mean clock arrival, which sign-off chooses at one corner a
# session. The parasitics command runs ahead of the SDCs, since that choice
# follows the wires, and again after them, because a load that an SDC sets
# is timed wrongly until the parasitics are read again. Ends in the first
# mode.
proc read_corner_modes {files {parasitics {}}} {
  global scene_libraries
  set defined [lmap entry [flow_scenes] {lindex $entry 1}]
  set modes {}
  foreach {mode file} $files {
    dict for {corner libraries} $scene_libraries {
      set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
      set_mode ${mode}_$corner
      if {$scene ni $defined} {
        define_scene $scene -mode ${mode}_$corner -liberty $libraries
      }
      lappend modes ${mode}_$corner $file
    }
  }
  if {$parasitics ne ""} {
    uplevel #0 $parasitics
  }

  # The SDC helper ranks the registers over every scene of the session, so
  # while the SDCs are read the scene list holds the current mode's alone.
  rename ::sta::scenes ::flow_every_scene
  proc ::sta::scenes {} {
    set mode [sta::scene_mode_name [sta::cmd_scene]]
    return [lmap scene [::flow_every_scene] {
      expr {[sta::scene_mode_name $scene] eq $mode ? $scene : [continue]}}]
  }
  set failed [catch {
    foreach {mode file} $modes {
      set_mode $mode
      read_constraints $file
    }
  } message options]
  rename ::sta::scenes {}
  rename ::flow_every_scene ::sta::scenes
  if {$failed} {
    return -options $options $message
  }

  if {$parasitics ne ""} {
    uplevel #0 $parasitics
  }
  set_mode [lindex $modes 0]
}

# timing modes of the session, in the order of their scenes
proc flow_modes {} {
  set modes {}
  foreach entry [flow_scenes] {
    if {[lindex $entry 2] ni $modes} {
      lappend modes [lindex $entry 2]
    }
  }
  return $modes
}

# Every pattern of a constraint query must match, unless the query says
# -quiet. A constraint that silently drops out leaves its paths untimed, so a
# miss is an error here and not the reader's warning.
proc check_query {query arguments} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in {-of_objects -filter}} {
      lappend options $word [lindex $arguments [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-quiet" in $options} {
    return
  }
  if {[llength $patterns] == 0 && [llength [::flow_$query {*}$options]] == 0} {
    error "constraint query matches nothing: $query $options"
  }
  foreach pattern $patterns {
    if {[llength [::flow_$query {*}$options $pattern]] == 0} {
      error "constraint query matches nothing: $query $options $pattern"
    }
  }
}

proc read_constraints {file {drop_driving_cells 0}} {
  global build
  set text [read [set channel [open $file]]]
  close $channel
  if {$drop_driving_cells} {
    regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
  }
  file mkdir $build/constraints
  set copy $build/constraints/[file tail $file]
  set channel [open $copy w]
  puts $channel $text
  close $channel

  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_$query
    proc ::$query {args} [string map [list QUERY $query] {
      check_query QUERY $args
      return [::flow_QUERY {*}$args]
    }]
  }
  set failed [catch {read_sdc $copy} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_$query ::$query
  }
  if {$failed} {
    error "$file: $message"
  }
}

# scan enable tree
# Both modes hold scan_en by case analysis, and the timer then gives the
# scan enable tree no slew, where sign-off reads it at the SE pins (404 ps
# at SS on one branch of a partition, against 98 ps with the case held). The
# shift modes take scan_en free, with no paths from it, while limits are
# judged and repaired.
proc free_scan_enable {free} {
  foreach mode [flow_modes] {
    if {[string match shift* $mode]} {
      set_mode $mode
      if {$free} {
        unset_case_analysis [get_ports scan_en]
        set_false_path -from [get_ports scan_en]
      } else {
        unset_path_exceptions -from [get_ports scan_en]
        set_case_analysis 1 [get_ports scan_en]
      }
    }
  }
  set_mode [lindex [flow_modes] 0]
}

# slew and capacitance limits broken, over every mode
proc limit_violations {} {
  set count 0
  foreach mode [flow_modes] {
    set_mode $mode
    incr count [sta::max_slew_violation_count]
    incr count [sta::max_capacitance_violation_count]
  }
  set_mode [lindex [flow_modes] 0]
  return $count
}
