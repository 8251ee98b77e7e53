source [file dirname [info script]]/setup.tcl

load_stage floorplan ss
swap_scan_flops scan_en
read_constraints $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement
global_placement -skip_io -density $place_density -timing_driven

# scan chains and port buffers
# Chains are stitched by location once the registers have a place.
stitch_scan_chains $scan_chains $scan_band
buffer_ports -inputs -outputs

# buffer_ports leaves out scan_en, which the functional constraints hold at 0,
# so its input buffer goes in by hand and the fanout limit builds its tree.
set pin [[[ord::get_db_block] findBTerm scan_en] getBBox]
insert_buffer -net scan_en -buffer_cell $kit_buffer -buffer_name scan_en_input -net_name scan_en_buffered \
  -location [list [ord::dbu_to_microns [$pin xCenter]] [ord::dbu_to_microns [$pin yCenter]]]
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
detailed_placement

# timing repair at SS
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

check_macros $macro_orientations
check_supplies
check_constraints
save_stage place
report_stage place
