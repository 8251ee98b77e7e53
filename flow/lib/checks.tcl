# The timer counts a spare flop's clock pin, tied to its module's low net, as
# an unclocked register. That leaves no path untimed, so the constraint
# checks pass over those pins, and only those.
proc spare_clock_tied {pin} {
  if {![regexp {^(spare_\d+)_sdfh_\d+/CLK$} $pin -> module]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst [lindex [split $pin /] 0]]
  if {$inst eq "NULL"} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net ne "NULL" && [$net getName] eq "${module}_low"}]
}

proc drop_spare_clock_pins {report} {
  set kept {}
  set listing 0
  foreach line [concat [split $report \n] {{}}] {
    if {[regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $line]} {
      set listing 1
      set pins {}
      continue
    }
    if {$listing && [regexp {^\s+(\S+)$} $line -> pin]} {
      if {![spare_clock_tied $pin]} {
        lappend pins $line
      }
      continue
    }
    if {$listing && [llength $pins] > 0} {
      lappend kept [format "Warning: There are %d unclocked register/latch pins." [llength $pins]] {*}$pins
    }
    set listing 0
    lappend kept $line
  }
  return [string trim [join $kept \n]]
}

proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock \
    -multiple_clock -loops -generated_clocks
  set report [drop_spare_clock_pins [sta::redirect_string_end]]
  if {$report ne ""} {
    puts $report
    error "timing constraints leave paths unchecked"
  }
}

proc check_supplies {{stage_option {}}} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName] {*}$stage_option
    }
  }

  # every supply pin of every instance is on a supply net
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
  }
}

# macros lie inside the core, on the manufacturing grid, upright, apart
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni $orientations} {
      lappend faults "$name stands in [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "illegal macro placement: [join $faults {; }]"
  }
}
