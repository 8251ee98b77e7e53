source [file dirname [info script]]/setup.tcl

# both modes at both corners
load_stage route {ss ff}
set ::clock_tree_built 1
set_mode func
read_constraints $sdc_func
set_mode shift
foreach corner {ss ff} {
  define_scene shift_$corner -mode shift -liberty [kit_liberty $corner]
}
read_constraints $::env(FLOW_SDC_SHIFT)
set_mode func

# timing on the extracted routes
set extraction [list -ext_model_file $kit/rcx_patterns.rules]
extract_parasitics {*}$extraction -for_timing
report_clock_sinks route {ss ff}
lassign [report_scene_slacks route] setup hold
report_stage route

# repair of what misses
# The margins leave room for the few picoseconds by which the sign-off
# extraction, in one session a corner, may read otherwise.
set setup_margin 10
set hold_margin 5
if {$setup < $setup_margin || $hold < $hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extraction -route_args [list -top_routing_layer $max_routing_layer]
  report_clock_sinks eco {ss ff}
  report_scene_slacks eco
}

set violations [finish_route]
puts "eco: $violations routing violations"
if {$violations > 0} {
  error "routing violations after the ECO: $violations"
}
set faults [check_wiring]
if {$faults > 0} {
  error "$faults wiring faults"
}
save_stage eco
report_stage eco
