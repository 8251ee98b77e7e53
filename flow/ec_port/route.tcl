source [file dirname [info script]]/setup.tcl

load_stage_corners cts {ss ff}
set ::clock_tree_built 1

# The routing layers of clock nets hold only once the timing modes exist.
read_corner_modes [list func $sdc_func]
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
# Detailed routing starts only from a global route without overflow, so a
# congested route stops the stage here with its report.
file mkdir $build/reports
global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose
read_corner_modes [list func $sdc_func] {estimate_parasitics -global_routing}
report_clock_sinks route_global {ss ff}
report_stage route_global

# detailed route
detailed_route -output_drc $build/reports/route_drc.rpt -top_routing_layer $max_routing_layer
set violations [flow_finish_route]
puts "route: $violations violations"
if {$violations > 0} {
  error "detailed route left $violations violations, see $build/reports/route_drc.rpt"
}
set faults [flow_check_wiring]
if {$faults > 0} {
  error "$faults wiring faults"
}

check_spares route
save_stage route
