source [file dirname [info script]]/setup.tcl

load_stage_corners cts {ss ff} [dict create ss [partition_views ss] ff [partition_views ff]]
flow_estimate_rules $kit/rcx_patterns.rules
set ::clock_tree_built 1

# The routing layers of clock nets hold only once the timing modes exist.
read_corner_modes [list func $sdc_func shift $sdc_shift]
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
# Detailed routing starts only from a global route without overflow, and
# with setup and hold within a few picoseconds of met, so either miss stops
# the stage here with its reports.
file mkdir $build/reports
global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose
read_corner_modes [list func $sdc_func shift $sdc_shift] {estimate_parasitics -global_routing}
report_top_clock route_global {ss ff}
lassign [report_scene_slacks route_global] setup hold

# repair on the global routes, with the same hold margin as after the tree
if {$setup < 0 || $hold < $hold_margin} {
  global_route -start_incremental
  repair_timing -setup
  flow_repair_hold $hold_margin
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  lassign [report_scene_slacks route_repaired] setup hold
}
report_stage route_global
set setup_floor -5
set hold_floor 0
if {$setup < $setup_floor || $hold < $hold_floor} {
  error [format "global route: setup %.1f ps, hold %.1f ps, short of %d and %d" $setup $hold $setup_floor $hold_floor]
}

# detailed route
detailed_route -output_drc $build/reports/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $max_routing_layer
set violations [detailed_route_num_drvs]
puts "route: $violations violations"
if {$violations > 0} {
  error "detailed route left $violations violations, see $build/reports/route_drc.rpt"
}

check_spares route
save_stage route
