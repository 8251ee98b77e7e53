source [file dirname [info script]]/setup.tcl

# both modes at both corners, the partitions by their views
load_stage_corners route {ss ff} [dict create ss [partition_views ss] ff [partition_views ff]]
flow_estimate_rules $kit/rcx_patterns.rules
set ::clock_tree_built 1

# The routing layers of clock nets hold only once the timing modes exist.
read_corner_modes [list func $sdc_func shift $sdc_shift]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# timing on the extracted routes
set rules $kit/rcx_patterns.rules
read_corner_modes [list func $sdc_func shift $sdc_shift] [list flow_extract_parasitics $rules]
report_top_clock route {ss ff}
lassign [report_scene_slacks route] setup hold
report_stage route
free_scan_enable 1
set limits [limit_violations]
puts "eco: $limits slew and capacitance limits broken"

# enables of the top's gates
# Each enable register is clocked at leaf latency and each gate about 270 ps
# earlier, which the enable path gives up from its cycle.
proc report_gating {stage} {
  global build
  set channel [open $build/reports/${stage}_gating.rpt w]
  foreach gate [dict values [top_gates]] {
    set pin [sta_pin [$gate findITerm ENA]]
    set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    set line [format "%s slack %.1f ps from %s" [get_full_name $pin] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
    puts "gating: $line"
    puts $channel $line
    with_output_to_variable text [list report_checks -to $pin -path_delay max -format full_clock_expanded -digits 1]
    puts $channel $text
  }
  close $channel
}
report_gating route

# repair of what misses
# The margins leave room for the few picoseconds by which the sign-off
# extraction, in one session a corner, may read otherwise: the extracted
# routes read hold up to 8.1 ps above it (SRAM write data at FF). Cells that
# the repair adds, resizes or moves take their nets' wires with them, and
# only those nets are routed again.
set setup_margin 10
set hold_margin 8.1

# Hold at the partitions' inputs read up to 12.1 ps above sign-off at SS,
# where the flow sees the partitions' clock pins a few picoseconds early, so
# for the repair a minimum delay on those pins raises their margin to 13 ps.
set partition_hold_margin 13.0
set partition_inputs {}
foreach cell [get_cells -filter "ref_name == ec_port"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![string match *clk* [get_property $pin lib_pin_name]]} {
      lappend partition_inputs $pin
    }
  }
}
proc worst_hold {pins} {
  set worst {}
  foreach entry [flow_scenes] {
    set path [lindex [find_timing_paths -path_delay min -to $pins -scenes [lindex $entry 1]] 0]
    if {$path ne "" && ($worst eq "" || [get_property $path slack] < $worst)} {
      set worst [get_property $path slack]
    }
  }
  return $worst
}
set partition_hold [worst_hold $partition_inputs]
puts [format "eco: hold at %d partition inputs %.1f ps" [llength $partition_inputs] $partition_hold]
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$iterm getAvgXY]}]]
    }
  }
  return $pins
}

# Scan inputs into the partitions. The partitions' first scan registers
# clock up to about 125 ps before the register that their budgets count
# from, so flat timing read the top's half of such a path up to 7 ps short
# at SS where the partitions' views showed it met. The buffers that carry a
# scan input to a partition take the strongest size of their kind.
set scan_buffers {}
foreach cell [get_cells -filter "ref_name == ec_port"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![string match scan_in* [get_property $pin lib_pin_name]]} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    while {[llength $driver] == 1 && [string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
      set buffer [get_cells -of_objects $driver]
      if {[get_property $buffer ref_name] ne "BUFx6f_ASAP7_75t_R"} {
        lappend scan_buffers [get_full_name $buffer]
      }
      set input [get_pins -of_objects $buffer -filter "direction == input"]
      set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    }
  }
}
puts "eco: [llength $scan_buffers] buffers on scan inputs into the partitions to resize"

if {$setup < $setup_margin || $hold < $hold_margin || $partition_hold < $partition_hold_margin || $limits > 0
    || [llength $scan_buffers] > 0} {
  set before [net_pins]
  foreach mode [flow_modes] {
    set_mode $mode
    set_min_delay [expr {$partition_hold_margin - $hold_margin}] -to $partition_inputs
  }
  set_mode [lindex [flow_modes] 0]
  global_route -start_incremental
  foreach buffer $scan_buffers {
    replace_cell $buffer BUFx6f_ASAP7_75t_R
  }
  if {$limits > 0} {
    repair_design
  }
  if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  flow_repair_hold $hold_margin
  detailed_placement
  set touched 0
  dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  foreach mode [flow_modes] {
    set_mode $mode
    unset_path_exceptions -hold -to $partition_inputs
  }
  set_mode [lindex [flow_modes] 0]
  global_route -end_incremental
  puts "eco: $touched nets routed again"
  detailed_route -output_drc $build/reports/eco_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $max_routing_layer
  flow_extract_parasitics $rules
  report_top_clock eco {ss ff}
  report_scene_slacks eco
  report_gating eco
  puts [format "eco: hold at %d partition inputs %.1f ps" [llength $partition_inputs] [worst_hold $partition_inputs]]
} else {
  puts "eco: setup and hold within their margins, nothing to repair"
}
set limits [limit_violations]
if {$limits > 0} {
  error "$limits slew and capacitance limits broken after the repair"
}
free_scan_enable 0

set violations [routing_violations $build/reports/eco_check.rpt]
puts "eco: $violations routing violations"
if {$violations > 0} {
  error "routing violations after the ECO: $violations, see $build/reports/eco_check.rpt"
}
check_top_constraints
check_spares eco
save_stage eco
report_stage eco
