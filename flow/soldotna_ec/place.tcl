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
# core reset distribution
# core_rst_n runs from mid-north to the four partitions' pins, and its input
# delay counts from the mean clock arrival, which leaves some 320 ps of the
# 900 ps reset bound for the wires of both levels. It gets a planned tree:
# repeaters at most a span apart from its input buffer to a hub in the
# channel above the partitions, and from there to one buffer between each
# pair of partition pins. The hub drives only a repeater beside it on each
# side, since two long branches on one driver cost some 60 ps in the crowded
# channel. Its nets between buffers run on the top's two upper layers, the
# top's own synchronizers hang on a buffer of their own, and repairs leave
# the tree as it is.
set block [ord::get_db_block]
set input_buffer [[lindex [[[$block findBTerm core_rst_n] getNet] getITerms] 0] getInst]
$input_buffer swapMaster [[ord::get_db] findMaster $reset_buffer]
set reset_net [output_net $input_buffer]
set reset_sinks {}
set local_sinks {}
foreach iterm [$reset_net getITerms] {
  if {[$iterm isInputSignal]} {
    if {[[[$iterm getInst] getMaster] getName] eq "ec_port"} {
      lappend reset_sinks $iterm
    } else {
      lappend local_sinks $iterm
    }
  }
}
if {[llength $reset_sinks] != 4} {
  error "core_rst_n reaches [llength $reset_sinks] partitions, not 4"
}
set reset_sinks [lsort -command {apply {{a b} {expr {[pin_x $a] - [pin_x $b]}}}} $reset_sinks]

set partition_top 0
foreach iterm $reset_sinks {
  set partition_top [expr {max($partition_top, [[[$iterm getInst] getBBox] yMax])}]
}
set sram_bottom [[$block getDieArea] yMax]
foreach cell [get_cells -filter "ref_name == fakeram_256x128"] {
  set sram_bottom [expr {min($sram_bottom, [[[odb_inst $cell] getBBox] yMin])}]
}
# The tree's buffers stand a quarter of the way up the channel, below the
# clock trunk's in its middle.
lassign [centroid $reset_sinks] hub_x
set hub_y [expr {(3 * $partition_top + $sram_bottom) / 4}]

# repeaters ahead of a buffer, evenly spaced from a point, nearest first;
# with start set, one more stands at the point itself
proc add_repeaters {from load name {start 0}} {
  global reset_buffer reset_span
  lassign $from x y
  lassign [$load getLocation] load_x load_y
  set distance [microns [expr {abs($load_x - $x) + abs($load_y - $y)}]]
  set count [expr {int(ceil($distance / $reset_span)) - 1}]
  set repeaters [list $load]
  for {set k $count} {$k >= !$start} {incr k -1} {
    set location [list [expr {$x + ($load_x - $x) * $k / ($count + 1)}] [expr {$y + ($load_y - $y) * $k / ($count + 1)}]]
    set load [add_buffer $reset_buffer $name $location -load_pins [sta_pin [$load findITerm A]]]
    lappend repeaters $load
  }
  return $repeaters
}

set reset_tree {}
set hub_location [list $hub_x $hub_y]
set branches {}
foreach side {west east} pair [list [lrange $reset_sinks 0 1] [lrange $reset_sinks 2 3]] {
  lassign [centroid $pair] x
  set branch [add_buffer $reset_buffer core_rst_$side [list $x $hub_y] -load_pins [lmap iterm $pair {sta_pin $iterm}]]
  lappend branches $branch
}
set hub [add_buffer $reset_buffer core_rst_hub $hub_location \
  -load_pins [lmap inst $branches {sta_pin [$inst findITerm A]}]]
foreach branch $branches {
  lappend reset_tree {*}[add_repeaters $hub_location $branch core_rst_repeater 1]
}
lappend reset_tree {*}[add_repeaters [$input_buffer getLocation] $hub core_rst_repeater]
if {[llength $local_sinks] > 0} {
  add_buffer $kit_buffer core_rst_local [centroid $local_sinks] -load_pins [lmap iterm $local_sinks {sta_pin $iterm}]
}
lappend reset_tree $input_buffer
set reset_nets [list [$reset_net getName]]
foreach inst $reset_tree {
  lappend reset_nets [[output_net $inst] getName]
}
set_dont_touch [get_cells [lmap inst $reset_tree {$inst getName}]]
set_dont_touch [get_nets $reset_nets]
flow_net_layers [get_nets [lrange $reset_nets 1 end]] $reset_layers
puts "reset: core_rst_n through [llength $reset_tree] buffers, hub at [format {%.1f %.1f} [microns $hub_x] [microns $hub_y]] um"

# revision straps and spare cells
place_revision_straps $revision_bits $revision
add_spare_modules $spare_radius $spare_margin $spare_anchors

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
check_spares place
save_stage place
report_stage place
