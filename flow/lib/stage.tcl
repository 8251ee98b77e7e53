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
