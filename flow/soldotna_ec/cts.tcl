source [file dirname [info script]]/setup.tcl

load_stage_corners place {ss ff} [dict create ss [partition_views ss] ff [partition_views ff]]
flow_estimate_rules $kit/rcx_patterns.rules
read_corner_modes [list func $sdc_func shift $sdc_shift]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set site [ord::microns_to_dbu 0.054]

# Cells are fixed in the row under a point, on the site grid.
proc fix_in_row {inst x y} {
  global block site
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set origin [lindex [$row getOrigin] 0]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {$origin + ($x - $origin) / $site * $site}] [$box yMin]
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "no row under [microns $x] [microns $y] for [$inst getName]"
}

# Trunk buffers and the nets on either side of them keep double spacing on
# M6 and M7. Double width is no legal width there: the kit's width table on
# both layers goes from 0.032 um straight to 0.16 um, for which no via is
# defined, so the router would write such wires at the least width.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
proc add_trunk_buffer {cell name location args} {
  set inst [add_buffer $cell $name $location {*}$args]
  foreach net [list [[$inst findITerm A] getNet] [output_net $inst]] {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  return $inst
}

# partition clock
# A partition sink lies at the arrival at its pin plus the partition's own
# pin-to-sink latency, read from its routed database by the clock report.
set latencies {}
set section {}
set channel [open [file dirname $build]/clock_report/ec_port_sinks.txt]
foreach line [split [read $channel] \n] {
  regexp {^section (\S+)} $line -> section
  if {[regexp {^gate \S+ (\S+)} $line -> nominal]} {
    set partition_gate_offset $nominal
  } elseif {$section eq "core_clk" && [regexp {^sink \S+ \S+ (\S+)} $line -> nominal]} {
    lappend latencies $nominal
  }
}
close $channel
set partition_latency [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts [format "clock: partition latency %.1f ps at %d sinks, gate %.1f ps behind the pin" \
  $partition_latency [llength $latencies] $partition_gate_offset]

# landmarks
# The partitions' core_clk pins lie on their north edges. The channel between
# the partitions and the covariance SRAMs carries the trunk from a hub above
# the middle of the four pins.
set partition_pins [partition_clock_pins]
set partition_top 0
foreach iterm $partition_pins {
  set partition_top [expr {max($partition_top, [[[$iterm getInst] getBBox] yMax])}]
}
set sram_bottom [[$block getDieArea] yMax]
foreach cell [get_cells -filter "ref_name == fakeram_256x128"] {
  set sram_bottom [expr {min($sram_bottom, [[[odb_inst $cell] getBBox] yMin])}]
}
lassign [centroid $partition_pins] hub_x
set hub_y [expr {($partition_top + $sram_bottom) / 2}]
puts [format "clock: hub at %.2f %.2f um" [microns $hub_x] [microns $hub_y]]

# regional gates of the top
# The engine's and the store's gates stand side by side above the hub, at
# the height of the engine's registers, each with its enable register and
# the inverter behind it fixed beside it, so that the enable reaches the gate
# over a short wire.
proc enable_path {gate} {
  set path {}
  set net [[$gate findITerm ENA] getNet]
  while {1} {
    set inst [[net_driver $net] getInst]
    lappend path $inst
    if {[is_register $inst]} {
      return $path
    }
    if {![is_buffer $inst]} {
      error "[$inst getName] between [$gate getName] and its enable register is no buffer or inverter"
    }
    set net [[$inst findITerm A] getNet]
  }
}

set gates [top_gates]
set engine_gate [dict get $gates u_engine]
set store_gate [dict get $gates u_cov]
set engine_sinks {}
foreach iterm [[[$engine_gate findITerm GCLK] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend engine_sinks $iterm
  }
}
lassign [centroid $engine_sinks] - gate_y

set gap [expr {2 * $site}]
set x [expr {$hub_x - $gap / 2 - [[$engine_gate getMaster] getWidth]}]
fix_in_row $engine_gate $x $gate_y
foreach inst [enable_path $engine_gate] {
  set x [expr {$x - [[$inst getMaster] getWidth] - $site}]
  fix_in_row $inst $x $gate_y
}
set x [expr {$hub_x + $gap / 2}]
fix_in_row $store_gate $x $gate_y
set x [expr {$x + [[$store_gate getMaster] getWidth]}]
foreach inst [enable_path $store_gate] {
  set x [expr {$x + $site}]
  fix_in_row $inst $x $gate_y
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}
puts [format "clock: gates at %.2f um, enable registers %s and %s" [microns $gate_y] \
  [[lindex [enable_path $engine_gate] end] getName] [[lindex [enable_path $store_gate] end] getName]]

# trunk
# A root buffer at the core_clk pin drives the spine down to the hub. The hub
# drives a west and an east buffer, each between two partition pins, a
# middle buffer under the two gates of the top, and the ungated branch.
set port_box [[$block findBTerm core_clk] getBBox]
set root [add_trunk_buffer $trunk_buffer clock_root [list [$port_box xCenter] [$port_box yCenter]] -net core_clk]

set gate_pins [list [sta_pin [$engine_gate findITerm CLK]] [sta_pin [$store_gate findITerm CLK]]]
set middle [add_trunk_buffer $trunk_buffer clock_middle [list $hub_x $hub_y] -load_pins $gate_pins]

set sides {}
foreach side {west east} pair [list [lrange $partition_pins 0 1] [lrange $partition_pins 2 3]] {
  lassign [centroid $pair] side_x
  dict set sides $side [add_trunk_buffer $trunk_buffer clock_$side [list $side_x $hub_y] \
    -load_pins [lmap iterm $pair {sta_pin $iterm}]]
}

# Every other load of the root is an ungated sink: the fan-out's input
# register, the crossing registers and counters, the enable registers and
# the reset synchronizers. They get a root of their own at their centroid,
# whose output net is left to the tree.
set ungated {}
foreach iterm [[output_net $root] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ni [list $middle {*}[dict values $sides]]} {
    lappend ungated $iterm
  }
}

# The fan-out's input registers for ref_data and ref_index get a root of
# their own from the hub, tuned ahead of the other sinks. The references' hold
# budget counts from the mean arrival, and on the ungated branch these
# registers capture late enough to need most of the references' hold buffers.
set reference_sinks {}
if {$reference_lead ne ""} {
  set reference_registers [lmap cell [get_cells {u_fanout.out_data* u_fanout.out_index*}] {odb_inst $cell}]
  set others {}
  foreach iterm $ungated {
    if {[$iterm getInst] in $reference_registers} {
      lappend reference_sinks $iterm
    } else {
      lappend others $iterm
    }
  }
  if {[llength $reference_sinks] != [llength $reference_registers]} {
    error "[llength $reference_sinks] of [llength $reference_registers] reference registers hang on the clock root"
  }
  set ungated $others
}

set ungated_root [add_buffer $trunk_buffer clock_ungated [centroid $ungated] \
  -load_pins [lmap iterm $ungated {sta_pin $iterm}]]
assign_ndr -ndr clock_trunk -net [[[$ungated_root findITerm A] getNet] getName]
puts "clock: [llength $ungated] ungated sinks"

set hub_loads [list $middle [dict get $sides west] [dict get $sides east] $ungated_root]

if {[llength $reference_sinks] > 0} {
  set reference_root [add_buffer $trunk_buffer clock_references [centroid $reference_sinks] \
    -load_pins [lmap iterm $reference_sinks {sta_pin $iterm}]]
  assign_ndr -ndr clock_trunk -net [[[$reference_root findITerm A] getNet] getName]
  lappend hub_loads $reference_root
  puts "clock: [llength $reference_sinks] reference registers on a branch of their own"
}

set hub [add_trunk_buffer $hub_buffer clock_hub [list $hub_x $hub_y] \
  -load_pins [lmap inst $hub_loads {sta_pin [$inst findITerm A]}]]

# rx clocks: one buffer at each pin, straight into the partition 13 um above
# it. Its delay adds to the hold that every tone pin asks, so it is the
# fastest buffer that the clock network may use.
foreach cell [get_cells -filter "ref_name == ec_port"] {
  set net [[[odb_inst $cell] findITerm rx_clk] getNet]
  set port [lindex [$net getBTerms] 0]
  set box [$port getBBox]
  add_buffer $rx_buffer [$port getName]_input [list [$box xCenter] [$box yCenter]] -net [$net getName]
}
detailed_placement

# SRAM clock pins off the tree
set sram_clocks {}
foreach cell [get_cells -filter "ref_name == fakeram_256x128"] {
  set iterm [[odb_inst $cell] findITerm clk]
  lappend sram_clocks $iterm
  $iterm disconnect
}

# trees below the top's gates, on the ungated branch and on pclk
set tree_nets {}
foreach inst [list $engine_gate $store_gate] {
  lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}
lappend tree_nets [[output_net $ungated_root] getName] [[[$block findBTerm pclk] getNet] getName]
if {[info exists reference_root]} {
  lappend tree_nets [[output_net $reference_root] getName]
}
flow_clock_trees $tree_nets $clock_buffers $clock_skew $clock_slew

# the one buffer that a gate drives after the tree is built
proc tree_root {gate} {
  set loads {}
  foreach iterm [[output_net $gate] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![is_buffer [lindex $loads 0]]} {
    error "[$gate getName] drives [llength $loads] cells, not one tree root"
  }
  return [lindex $loads 0]
}

# SRAM clock pins on the store's tree
# The store's registers lie beside the engine and its SRAMs on either side of
# it, so the SRAMs get a branch of their own from the gate's output, beside
# the register tree: one buffer at the gate, one for each bank and one beside
# each SRAM clock pin, so that no buffer carries more than one 25 fF pin.
set gated_net [[$store_gate findITerm GCLK] getNet]
set store_root [tree_root $store_gate]
set bank_buffers {}
foreach bank [list $sram_west $sram_east] {
  set pin_buffers {}
  foreach iterm $sram_clocks {
    if {[string match $bank [string map {\\ {}} [[$iterm getInst] getName]]]} {
      $iterm connect $gated_net
      lappend pin_buffers [add_buffer $trunk_buffer sram_clock [list [pin_x $iterm] [pin_y $iterm]] \
        -load_pins [sta_pin $iterm]]
    }
  }
  set pins [lmap inst $pin_buffers {$inst findITerm A}]
  lappend bank_buffers [add_buffer $trunk_buffer sram_bank [centroid $pins] -load_pins [lmap iterm $pins {sta_pin $iterm}]]
}
lassign [$store_gate getLocation] x y
set sram_root [add_buffer $trunk_buffer sram_root [list $x $y] \
  -load_pins [lmap inst $bank_buffers {sta_pin [$inst findITerm A]}]]
detailed_placement

# constraints against the built tree
# The tree is tuned and the timing repaired on global routes, which read
# within a few picoseconds of the extracted routes, where placement
# estimates read some 30 ps long on the clock.
set ::clock_tree_built 1
global_route
read_corner_modes [list func $sdc_func shift $sdc_shift] {estimate_parasitics -global_routing}

# insertion delay
# The trunk and the trees are short of the window, so delay buffers go in
# ahead of a branch's first buffer: first at the root, until the partition
# pins see the target less the partition's latency; then at the middle
# buffer, until the top's gates match the partitions' gates; then at the root
# of each tree below a gate, of the SRAM branch and of the ungated branch,
# until the mean of their sinks reaches the target. A delay buffer adds about
# 25 ps, so at each count the sizes of the branch's first buffer and of the
# last delay buffer are chosen to come closest, and the count stops where
# one more buffer would not come closer. Each try is timed on a fresh global
# route.
set branch_sizes {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set delay_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}

proc trim {inst sizes measure target} {
  set best {}
  foreach cell $sizes {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -global_routing
    set value [{*}$measure]
    if {$best eq "" || abs($value - $target) < abs($best_value - $target)} {
      set best $cell
      set best_value $value
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  estimate_parasitics -global_routing
  return $best_value
}

# a delay buffer out again, its loads back on its input net
proc remove_pad {pad} {
  set input [[$pad findITerm A] getNet]
  set output [output_net $pad]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $pad} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

proc tune {inst name measure target trunk} {
  global delay_buffer branch_sizes delay_sizes
  set pads {}
  set value [trim $inst $branch_sizes $measure $target]
  while {$target - $value > 0} {
    if {[llength $pads] == 16} {
      error "$name: still [format %.1f [expr {$target - $value}]] ps short after 16 delay buffers"
    }
    set sizes [lmap pad [list $inst {*}$pads] {[$pad getMaster] getName}]
    lassign [$inst getLocation] x y
    set pad [add_buffer $delay_buffer ${name}_delay [list $x $y] -load_pins [sta_pin [$inst findITerm A]]]
    if {$trunk} {
      foreach net [list [[$pad findITerm A] getNet] [output_net $pad]] {
        assign_ndr -ndr clock_trunk -net [$net getName]
      }
    }
    detailed_placement
    global_route
    trim $inst $branch_sizes $measure $target
    set next [trim $pad $delay_sizes $measure $target]
    if {abs($target - $next) >= abs($target - $value)} {
      remove_pad $pad
      foreach cell $sizes kept [list $inst {*}$pads] {
        $kept swapMaster [[ord::get_db] findMaster $cell]
      }
      detailed_placement
      global_route
      estimate_parasitics -global_routing
      set value [{*}$measure]
      break
    }
    lappend pads $pad
    set value $next
  }
  puts [format "clock: %s with %d delay buffers and %s, %.1f ps against %.1f" $name [llength $pads] \
    [[$inst getMaster] getName] $value $target]
}

proc partition_pin_mean {} {
  global partition_pins
  return [mean_insertion $partition_pins]
}

proc partition_gate_mean {} {
  global partition_gate_offset
  return [expr {[partition_pin_mean] + $partition_gate_offset}]
}

proc top_gate_mean {} {
  global engine_gate store_gate
  return [mean_insertion [list [$engine_gate findITerm CLK] [$store_gate findITerm CLK]]]
}

proc tree_mean {inst} {
  return [mean_insertion [tree_sinks $inst]]
}

set engine_root [tree_root $engine_gate]

tune $root clock_root partition_pin_mean [expr {$insertion_target - $partition_latency}] 1
tune $middle clock_middle top_gate_mean [partition_gate_mean] 1
tune $engine_root engine_tree [list tree_mean $engine_root] $insertion_target 0
tune $store_root store_tree [list tree_mean $store_root] $insertion_target 0
tune $sram_root store_srams [list tree_mean $sram_root] $insertion_target 0
tune $ungated_root ungated_branch [list tree_mean $ungated_root] $insertion_target 1
if {[info exists reference_root]} {
  tune $reference_root reference_branch [list tree_mean $reference_root] \
    [expr {$insertion_target - $reference_lead}] 1
}

# clock network as built
# Timing repair leaves every cell from the clock ports to the sinks as it
# is, so that no skew is spent on data paths.
set clock_cells {}
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && ([is_buffer $load] || [string match ICG* [[$load getMaster] getName]])} {
      lappend clock_cells [$load getName]
      lappend nets [output_net $load]
    }
  }
}
set_dont_touch [get_cells $clock_cells]
puts "clock: [llength $clock_cells] cells in the clock network"

# the reference branch, which the top's clock table leaves out
proc report_reference_branch {stage} {
  global reference_root
  if {![info exists reference_root]} {
    return
  }
  foreach corner {ss ff} {
    set values [insertions [tree_sinks $reference_root] $corner]
    puts [format "clock: %s %s references %d sinks, %.1f to %.1f ps, mean %.1f" $stage $corner [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}
report_top_clock cts_tree {ss ff}
report_reference_branch cts_tree

# timing repair on the tree
global_route -start_incremental
repair_timing -setup
flow_repair_hold $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
global_route

estimate_parasitics -global_routing
report_top_clock cts {ss ff}
report_reference_branch cts
report_scene_slacks cts
check_supplies
check_top_constraints
check_spares cts
save_stage cts
report_stage cts
