source [file dirname [info script]]/setup.tcl

load_stage place {ss ff}
read_constraints $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# port clock gate at the core_clk pin
# The gate, the inverter after its enable register and the register itself
# are fixed in the top row, beside the pin, so that the gate sees the top's
# trunk at the pin and the enable path stays a short wire.
set gates [get_cells -filter "ref_name =~ ICG*"]
if {[llength $gates] != 1} {
  error "the partition holds [llength $gates] clock gates, not one"
}
set gate [$block findInst [get_full_name [lindex $gates 0]]]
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
set clock_net [[$block findBTerm core_clk] getNet]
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

# SRAM clock pins off the tree
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm
    $iterm disconnect
  }
}

# trees below the gate, on the ungated branch and on rx_clk
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_skew 40
set clock_slew 60
set gated_net [[$gate findITerm GCLK] getNet]
set ungated_net [[$ungated_root findITerm Y] getNet]
set rx_net [[$block findBTerm rx_clk] getNet]
flow_clock_trees [list [$gated_net getName] [$ungated_net getName] [$rx_net getName]] \
  $clock_buffers $clock_skew $clock_slew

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
    if {[clock_branch [$inst findITerm A]] ne "gated"} {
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
detailed_placement

# constraints against the built tree
# Port delays count from the mean clock arrival, which needs the tree.
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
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
proc pad_branch {driver branch target} {
  global block
  set pads {}
  set mean [branch_mean $branch]
  set step 30.0
  while {$target - $mean > $step / 2 && [llength $pads] < 12} {
    set net [[$driver findITerm [expr {[$driver findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]] getNet]
    lassign [$driver getLocation] x y
    set pad [insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${branch}_delay -net_name ${branch}_delay]
    estimate_parasitics -placement
    set next [branch_mean $branch]
    if {abs($target - $next) >= abs($target - $mean)} {
      set pad [$block findInst [get_full_name $pad]]
      set input [[$pad findITerm A] getNet]
      set output [[$pad findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $pad} {
          $iterm disconnect
          $iterm connect $input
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
}
pad_branch $gate gated $latency_target
pad_branch $ungated_root core_clk [branch_mean gated]
set_dont_touch [get_cells [$ungated_root getName]]
detailed_placement
estimate_parasitics -placement
report_clock_sinks cts_padded {ss ff}

# timing repair on the tree
# Hold slack falls by about 15 ps from these estimates to the extracted
# routes, so hold is repaired with that margin.
set hold_margin 20
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_sinks cts {ss ff}
check_supplies
check_constraints
save_stage cts
report_stage cts
