source [file dirname [info script]]/setup.tcl

load_stage_corners place {ss ff}
read_corner_modes [list func $sdc_func]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# port clock gate at the core_clk pin
# The gate, the inverter after its enable register and the register itself
# are fixed in the top row, beside the pin, so that the gate sees the top's
# trunk at the pin and the enable path stays a short wire. The leaf gates
# behind it stay where placement put them, beside their banks.
set clock_net [[$block findBTerm core_clk] getNet]
set regional {}
set leaf_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm CLK] getNet] eq $clock_net} {
      lappend regional $inst
    } else {
      lappend leaf_gates $inst
    }
  }
}
if {[llength $regional] != 1} {
  error "the partition holds [llength $regional] clock gates on core_clk, not one"
}
set gate [lindex $regional 0]
set gated_net [[$gate findITerm GCLK] getNet]
foreach leaf $leaf_gates {
  if {[[$leaf findITerm CLK] getNet] ne $gated_net} {
    error "leaf gate [$leaf getName] is not clocked by the port's gate"
  }
}
puts "clock: [llength $leaf_gates] leaf gates behind [$gate getName]"
set enable_path {}
set net [[$gate findITerm ENA] getNet]
while {1} {
  set inst [[net_driver $net] getInst]
  lappend enable_path $inst
  if {[is_register $inst]} {
    break
  }
  if {![is_buffer $inst]} {
    error "[$inst getName] between the gate enable and its register is no buffer or inverter"
  }
  set net [[$inst findITerm A] getNet]
}
set enable_register [lindex $enable_path end]
puts "clock gate [$gate getName], enable register [$enable_register getName]"

set pin [[$block findBTerm core_clk] getBBox]
set core [$block getCoreArea]
set site [ord::microns_to_dbu 0.054]
set row_height [ord::microns_to_dbu 0.27]
set top_row [expr {[$core yMax] - $row_height}]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $top_row} {
    set orient [$row getOrient]
  }
}
proc fix_in_row {inst x y orient} {
  global site
  $inst setOrient $orient
  $inst setLocation [expr {$x / $site * $site}] $y
  $inst setPlacementStatus FIRM
}
set gate_width [[$gate getMaster] getWidth]
set x [expr {[$pin xCenter] - $gate_width / 2}]
fix_in_row $gate $x $top_row $orient
set west $x
foreach inst $enable_path {
  set west [expr {$west - [[$inst getMaster] getWidth] - $site}]
  fix_in_row $inst $west $top_row $orient
}

# ungated branch
# The enable register, the cfg_enable capture, the reset synchronizers and
# the flush request stay on core_clk ahead of the gate. They get a root
# buffer of their own beside the gate, which the tree grows from.
set ungated {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getInst] ne $gate} {
    lappend ungated [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
set ungated_root [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $ungated \
  -buffer_name core_clk_ungated_root -net_name core_clk_ungated]
set ungated_root [$block findInst [get_full_name $ungated_root]]
fix_in_row $ungated_root [expr {$x + $gate_width + $site}] $top_row $orient
puts "ungated sinks: [llength $ungated]"
detailed_placement

# SRAM and leaf gate clock pins off the tree
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm
    $iterm disconnect
  }
}
foreach leaf $leaf_gates {
  [$leaf findITerm CLK] disconnect
}

# rx_clk tree
# The tone FIFO's registers capture the top's tones straight from the pins,
# and every picosecond of rx_clk latency adds to the hold that the tone pins
# ask of the top. So the sinks within 60 um of the pin get two levels only:
# a root buffer at the pin and a leaf buffer for each group of at most 32
# sinks, the groups cut in halves along their longer side. The few sinks
# beyond, at the north edge, get a buffer of their own at the pin and a tree.
proc split_sinks {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]}}} $axis] $iterms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_sinks [lrange $sorted $half end] $size]]
}

set rx_net [[$block findBTerm rx_clk] getNet]
set rx_pin [[lindex [$rx_net getBTerms] 0] getBBox]
set rx_sinks {}
set rx_far {}
foreach iterm [$rx_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] - x y
    if {abs($x - [$rx_pin xCenter]) + abs($y - [$rx_pin yCenter]) <= [ord::microns_to_dbu 60]} {
      lappend rx_sinks $iterm
    } else {
      lappend rx_far $iterm
    }
  }
}
set rx_buffers {}
foreach group [split_sinks $rx_sinks 32] {
  set sum_x 0
  set sum_y 0
  foreach iterm $group {
    lassign [$iterm getAvgXY] - x y
    incr sum_x $x
    incr sum_y $y
  }
  set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] \
    [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]]
  lappend rx_buffers [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -location $location \
    -load_pins [lmap iterm $group {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}] \
    -buffer_name rx_clk_leaf -net_name rx_clk_leaf]
}
set rx_location [list [ord::dbu_to_microns [$rx_pin xCenter]] [ord::dbu_to_microns [$rx_pin yMax]]]
set rx_root [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -location $rx_location -load_pins [lmap inst $rx_buffers \
  {get_pins [get_full_name $inst]/A}] -buffer_name rx_clk_root -net_name rx_clk_root]
set_dont_touch [list $rx_root {*}$rx_buffers]
set rx_far_root [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -location $rx_location -load_pins [lmap iterm $rx_far \
  {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}] -buffer_name rx_clk_far -net_name rx_clk_far]
set rx_far_net [[[$block findInst [get_full_name $rx_far_root]] findITerm Y] getNet]
puts "rx_clk: [llength $rx_sinks] sinks under [llength $rx_buffers] leaf buffers, [llength $rx_far] beyond"

# trees below the gates, on the ungated branch and on rx_clk
# Every leaf gate's output is listed, since the tree builder grows no tree
# behind a gate on its own.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_skew 40
set clock_slew 60
set ungated_net [[$ungated_root findITerm Y] getNet]
flow_clock_trees [list [$gated_net getName] [$ungated_net getName] [$rx_far_net getName]] \
  $clock_buffers $clock_skew $clock_slew

# trees below the leaf gates
# They are built from the largest buffer alone, which took about 25 ps off
# the latest leaf branch against the mixed list.
set leaf_nets {}
foreach leaf $leaf_gates {
  lappend leaf_nets [[[$leaf findITerm GCLK] getNet] getName]
}
flow_clock_trees $leaf_nets {BUFx16f_ASAP7_75t_R} $clock_skew $clock_slew

# SRAM clock pins on the register tree
# Each SRAM gets a buffer of its own beside its clock pin, a copy of the
# nearest leaf buffer on the same parent net, so that its pin sees the same
# latency as the registers of that leaf. Hung straight on a leaf net, its
# 25 fF pin would slow that leaf down.
foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] - px py
  set nearest {}
  set nearest_distance {}
  foreach inst [$block getInsts] {
    if {![is_buffer $inst] || [[$inst findITerm A] getNet] eq "NULL"} {
      continue
    }
    if {[clock_gate_of [$inst findITerm A]] ne $gate} {
      continue
    }
    set leaf 1
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal] && [is_buffer [$load getInst]]} {
        set leaf 0
      }
    }
    if {!$leaf} {
      continue
    }
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $px) + abs($by - $py)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  set sram [$iterm getInst]
  $iterm connect [[$nearest findITerm A] getNet]
  insert_buffer -load_pins [get_pins "[$sram getName]/clk"] -buffer_cell [[$nearest getMaster] getName] \
    -location [list [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]] \
    -buffer_name sram_clock -net_name sram_clock
  puts "sram clock [$sram getName] beside leaf [$nearest getName]"
}

# leaf gates on a buffer of their own
# The leaf gates hang on a root buffer beside the port's gate, ahead of the
# register tree, because a gate with its own tree adds about as much delay
# as that tree's lower levels. Hung on the register tree, or with the root
# among the gates, the wire to them slowed the register tree by 50 to 140 ps.
set leaf_sinks {}
set leaf_clocks {}
foreach leaf $leaf_gates {
  [$leaf findITerm CLK] connect $gated_net
  lappend leaf_clocks [get_pins "[$leaf getName]/CLK"]
  set pins {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [is_register $inst] && [clock_gate_of $iterm] eq $leaf} {
      lappend pins [get_pins "[$inst getName]/CLK"]
    }
  }
  dict set leaf_sinks $leaf $pins
}
set leaf_root [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -load_pins $leaf_clocks \
  -buffer_name leaf_clock_root -net_name leaf_clock]
set leaf_root [$block findInst [get_full_name $leaf_root]]
# The first free sites east of the ungated root, clear of the tap cells: a
# root fixed on a tap was left there by the legalizer and stopped the stage.
set leaf_x [expr {($x + $gate_width + [[$ungated_root getMaster] getWidth] + 2 * $site) / $site * $site}]
set leaf_width [[$leaf_root getMaster] getWidth]
set moved 1
while {$moved} {
  set moved 0
  foreach inst [$block getInsts] {
    if {$inst eq $leaf_root || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < $top_row + $row_height && [$box yMax] > $top_row \
        && [$box xMin] < $leaf_x + $leaf_width && [$box xMax] > $leaf_x} {
      set leaf_x [expr {([$box xMax] + $site - 1) / $site * $site + $site}]
      set moved 1
    }
  }
}
fix_in_row $leaf_root $leaf_x $top_row $orient

# The tree builder buffers the wires from the root to the gates, which lie
# 85 to 120 um south of it, and balances each gate with the tree behind it.
# Hand-placed group buffers at the gates' centers left about 40 ps of bare
# wire on these branches at every corner, so leaf branches that met the
# register tree at SS ran 18 ps late at FF, and over 1,300 paths from the
# register tree into the banks took hold buffers.
flow_clock_trees [list [[[$leaf_root findITerm Y] getNet] getName]] $clock_buffers $clock_skew $clock_slew
set_dont_touch [get_cells [$leaf_root getName]]
detailed_placement

# constraints against the built tree
# Port delays count from the mean clock arrival, which needs the tree.
set ::clock_tree_built 1
read_corner_modes [list func $sdc_func] {estimate_parasitics -placement}
report_clock_sinks cts_tree {ss ff}

# insertion delay
# The tree alone reaches the sinks sooner than the partition's pin-to-sink
# latency, so buffers go in between the gate and its tree until the mean of
# the gated sinks reaches the target, and then at the root of the ungated
# branch until it matches. The placement estimate reads about 10 ps above
# the extracted routes, so the target sits that much above the window's
# middle (280 ps).
set latency_target 290.0
proc branch_mean {branch} {
  set latencies [dict get [clock_sink_latencies ss] $branch]
  return [lindex [latency_figures $latencies] 3]
}
# A delay buffer that takes the mean no closer to the target comes out
# again, its loads back on its input net.
proc pad_branch {driver branch target measure} {
  global block
  set pads {}
  set mean [{*}$measure]
  set step 30.0
  while {$target - $mean > $step / 2 && [llength $pads] < 12} {
    set net [[$driver findITerm [expr {[$driver findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]] getNet]
    lassign [$driver getLocation] x y
    set pad [insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${branch}_delay -net_name ${branch}_delay]
    estimate_parasitics -placement
    set next [{*}$measure]
    if {abs($target - $next) >= abs($target - $mean)} {
      set pad [$block findInst [get_full_name $pad]]
      set input [[$pad findITerm A] getNet]
      set output [[$pad findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {$load ne $pad} {
          set kept [$load isDoNotTouch]
          $load setDoNotTouch 0
          $iterm disconnect
          $iterm connect $input
          $load setDoNotTouch $kept
        }
      }
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      break
    }
    set_dont_touch $pad
    lappend pads [get_full_name $pad]
    set step [expr {$next - $mean}]
    set mean $next
  }
  puts "clock: [llength $pads] delay buffers on the $branch branch, mean [format %.1f $mean] ps"
  return $mean
}
proc leaf_latest {} {
  global leaf_sinks
  set latest 0.0
  dict for {leaf pins} $leaf_sinks {
    set latest [expr {max($latest, [sinks_mean $pins])}]
  }
  return $latest
}

# A leaf branch later than the register tree holds the register tree back
# by the difference, with delay buffers at its root.
set leaf_mean [leaf_latest]
puts [format "clock: latest leaf branch %.1f ps, register tree %.1f ps" $leaf_mean [branch_mean gated]]
if {$leaf_mean > [branch_mean gated] + 15.0} {
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $leaf_root} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  lassign [$gate getLocation] gx gy
  set tree_root [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads \
    -location [list [ord::dbu_to_microns $gx] [ord::dbu_to_microns $gy]] \
    -buffer_name register_clock_root -net_name register_clock]
  set tree_root [$block findInst [get_full_name $tree_root]]
  estimate_parasitics -placement
  pad_branch $tree_root register $leaf_mean {branch_mean gated}
  set_dont_touch [get_cells [$tree_root getName]]
}
set gated_mean [pad_branch $gate gated $latency_target {branch_mean gated}]
pad_branch $ungated_root core_clk $gated_mean {branch_mean core_clk}

# leaf branches
# Each leaf branch is padded between its gate and its tree to the mean of
# the register tree. A branch that ends up later than that stops the stage,
# since its gate would need an earlier tap.
set index 0
dict for {leaf pins} $leaf_sinks {
  set mean [pad_branch $leaf leaf$index $gated_mean [list sinks_mean $pins]]
  if {$mean - $gated_mean > 20.0} {
    error [format "leaf gate %s: its branch reaches %.1f ps, past the register tree's %.1f" \
      [$leaf getName] $mean $gated_mean]
  }
  incr index
}
set_dont_touch [get_cells [$ungated_root getName]]
detailed_placement
estimate_parasitics -placement
report_clock_sinks cts_padded {ss ff}

# timing repair on the tree
# The port delays follow the mean clock arrival, which the delay buffers
# moved, so the constraints are read again before the repair.
read_corner_modes [list func $sdc_func] {estimate_parasitics -placement}
# Hold slack fell by up to 8.2 ps from these estimates to the extracted
# routes (release 1.5, reference inputs at SS; 6.3 ps at FF), and the
# sign-off timer read up to 3 ps less than the flow on the same routes, so
# hold is repaired with the sum of the two, rounded up. The routed repair
# takes any end that falls further.
set hold_margin 12
repair_timing -setup
flow_repair_hold $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_sinks cts {ss ff}
report_gate_enables cts
check_supplies
check_constraints
check_spares cts
save_stage cts
report_stage cts
