source [file dirname [info script]]/setup.tcl

# both modes at both corners
load_stage_corners route {ss ff}
set ::clock_tree_built 1

# timing on the extracted routes
set rules $kit/rcx_patterns.rules
read_corner_modes [list func $sdc_func shift $::env(FLOW_SDC_SHIFT)] [list flow_extract_parasitics $rules]
report_clock_sinks route {ss ff}
lassign [report_scene_slacks route] setup hold
report_gate_enables route
report_stage route
free_scan_enable 1
set limits [limit_violations]
puts "eco: $limits slew and capacitance limits broken"

# SRAM inputs
# The SRAM's hold time rests on its typical view, so its inputs keep 15 ps
# of hold at sign-off, more than the registers. They are repaired to 19 ps,
# because the sign-off extraction read up to 3.8 ps less at these pins. For
# the repair a minimum delay on them adds the difference to the registers'
# margin.
set sram_inputs {}
foreach cell [get_cells -filter "ref_name == fakeram_256x128"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend sram_inputs $pin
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
set sram_hold [worst_hold $sram_inputs]
puts [format "eco: hold at %d SRAM inputs %.1f ps" [llength $sram_inputs] $sram_hold]

# repair of what misses
# The margins leave room for the few picoseconds by which the sign-off
# extraction, in one session a corner, may read otherwise. For hold that
# was at most 3 ps below the flow's figure.
set setup_margin 10
set hold_margin 3
set sram_hold_margin 19
if {$setup < $setup_margin || $hold < $hold_margin || $sram_hold < $sram_hold_margin || $limits > 0} {
  foreach mode [flow_modes] {
    set_mode $mode
    set_min_delay [expr {$sram_hold_margin - $hold_margin}] -to $sram_inputs
  }
  flow_repair_routed_timing $setup_margin $hold_margin $rules $max_routing_layer
  foreach mode [flow_modes] {
    set_mode $mode
    unset_path_exceptions -hold -to $sram_inputs
  }
  set_mode [lindex [flow_modes] 0]
  report_clock_sinks eco {ss ff}
  report_scene_slacks eco
  report_gate_enables eco
  set sram_hold [worst_hold $sram_inputs]
  puts [format "eco: hold at %d SRAM inputs %.1f ps" [llength $sram_inputs] $sram_hold]
}
if {$sram_hold < $sram_hold_margin} {
  error [format "hold at the SRAM inputs %.1f ps, short of %d" $sram_hold $sram_hold_margin]
}
set limits [limit_violations]
if {$limits > 0} {
  error "$limits slew and capacitance limits broken after the repair"
}
free_scan_enable 0

set violations [flow_finish_route]
puts "eco: $violations routing violations"
if {$violations > 0} {
  error "routing violations after the ECO: $violations"
}
set faults [flow_check_wiring]
if {$faults > 0} {
  error "$faults wiring faults"
}
check_spares eco
save_stage eco
report_stage eco
