source [file dirname [info script]]/setup.tcl

# one corner a session, so that no view takes another corner's delays
set view $::env(FLOW_CORNER)
set stage $::env(FLOW_STAGE)
load_stage $stage [dict get {slow ss typical tt fast ff} $view]

# The SDC is read without its set_driving_cell lines, which would count the
# clock port's driver into every arc of the model.
if {$stage ni {floorplan place}} {
  set ::clock_tree_built 1
}
read_constraints $sdc_func 1
if {$stage in {route eco final}} {
  flow_extract_parasitics $kit/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

file mkdir $build/views
write_timing_model -library_name ${design}_$view $build/views/${design}_$view.lib
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
