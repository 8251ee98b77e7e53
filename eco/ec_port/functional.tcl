source $::env(FLOW_SETUP)
source $::env(ECO_HOOKS)

# The released layout takes on the target netlist. Cells and wires that still
# serve stay where they are; only the changed logic is placed, repaired and
# routed again.
set start $::env(ECO_START)
set target $::env(ECO_TARGET)
read_kit {ss ff}
read_db $start
kit_settings
set ::clock_tree_built 1
set_mode func
read_constraints $sdc_func
set_mode shift
foreach corner {ss ff} {
  define_scene shift_$corner -mode shift -liberty [kit_liberty $corner]
}
read_constraints $::env(FLOW_SDC_SHIFT)
set_mode func
set_routing_layers -signal $signal_layers -clock $clock_layers

# what the released layout holds
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set rules $kit/rcx_patterns.rules
flow_extract_parasitics $rules
lassign [report_scene_slacks released] released_setup released_hold

# netlist
# The fill goes first, so that new cells find room beside the logic they
# serve; the final stage fills again.
remove_fillers
global_route -start_incremental
set changed [flow_take_netlist $target]
puts "eco: $changed nets change their pins"
set added {}
set removed {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $name
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* [lindex [dict get $before $name] 0]]} {
    lappend removed $name
  }
}
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized by the netlist"

# placement
# Cells of the released layout are locked while the new ones are legalized
# beside them.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# clocks of new registers
# The netlist hangs new registers on the nearest leaves of their tree, which
# then carry twice their load. Each group of new registers gets its own leaf
# buffer instead, a copy of the leaf that took them, on the same branch.
set leaf_size 48
set new_registers {}
foreach name $added {
  set inst [$block findInst $name]
  if {[is_register $inst]} {
    lappend new_registers $inst
  }
}
set new_registers [lsort -command {apply {{a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {$ay != $by ? $ay - $by : $ax - $bx}
}}} $new_registers]
set groups [expr {([llength $new_registers] + $leaf_size - 1) / $leaf_size}]
set size [expr {$groups ? ([llength $new_registers] + $groups - 1) / $groups : 1}]
set group 0
for {set first 0} {$first < [llength $new_registers]} {incr first $size} {
  set members [lrange $new_registers $first [expr {$first + $size - 1}]]
  set leaf [net_driver [[[lindex $members 0] findITerm CLK] getNet]]
  set leaf_inst [$leaf getInst]
  set x 0
  set y 0
  foreach inst $members {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  set buffer [odb::dbInst_create $block [$leaf_inst getMaster] eco_clkbuf_$group]
  set net [odb::dbNet_create $block eco_clknet_$group]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_inst findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach inst $members {
    [$inst findITerm CLK] connect $net
  }
  $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
  $buffer setPlacementStatus PLACED
  lappend added [$buffer getName]
  incr group
}

# scan enables of new registers
# The netlist also hangs their enables on the nearest nets of the enable's
# tree, over its fanout limit. Each run of new registers along the rows gets
# a buffer of its own on the net that took its first register.
set enables 0
for {set first 0} {$first < [llength $new_registers]} {incr first $max_fanout} {
  set members [lrange $new_registers $first [expr {$first + $max_fanout - 1}]]
  set source [[[lindex $members 0] findITerm SE] getNet]
  set x 0
  set y 0
  foreach inst $members {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $kit_buffer] eco_scan_enable_$enables]
  set net [odb::dbNet_create $block eco_scan_enable_net_$enables]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach inst $members {
    [$inst findITerm SE] connect $net
  }
  $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
  $buffer setPlacementStatus PLACED
  lappend added [$buffer getName]
  incr enables
}
puts "eco: [llength $new_registers] new scan enables on $enables new buffers"

global_connect
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $new_registers] new registers on $group new leaf buffers"
check_placement -verbose

# scan chains, with the new registers stitched in by the target netlist
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend loads $inst
    } elseif {$pin eq "A" && [is_buffer $inst]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $loads
}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set loads [scan_loads [$bterm getNet]]
  set length 0
  set clocks {}
  while {[llength $loads] == 1} {
    set inst [lindex $loads 0]
    incr length
    lappend clocks [clock_root $inst]
    set loads [scan_loads [[$inst findITerm QN] getNet]]
  }
  if {[llength $loads] > 1} {
    error "scan chain $chain forks after $length registers"
  }
  puts "scan: chain $chain on [join [lsort -unique $clocks]], $length registers"
}

# repair of the changed logic before routing
# The netlist brings its new nets unbuffered, such as the queue's shift
# enables over its eight entries. They are repaired on global routes, with
# the released cells held as they are.
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
set released_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![$inst isFixed]} {
    lappend released_insts [$inst getName]
  }
}
set_dont_touch [get_cells $released_insts]
set_max_fanout $max_fanout [current_design]
repair_design
repair_timing -setup -setup_margin 10 -skip_pin_swap
unset_dont_touch [get_cells $released_insts]

# Repair may shift a released cell to make room; it goes back, and the new
# cells are legalized around it.
set restored 0
foreach inst $locked {
  set place [lindex [dict get $before [$inst getName]] 1]
  if {[$inst getLocation] ne $place} {
    $inst setLocation {*}$place
    incr restored
  }
}
puts "eco: $restored released cells put back in place after repair"
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_scene_slacks global

# routing of the changed nets
detailed_route -output_drc $build/reports/functional_drc.rpt -top_routing_layer $max_routing_layer
flow_extract_parasitics $rules
report_clock_sinks functional {ss ff}
lassign [report_scene_slacks functional] setup hold

# timing repair on the routed database, as the release's repair stage
set sram_inputs {}
foreach cell [get_cells -filter "ref_name == fakeram_256x128"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend sram_inputs $pin
    }
  }
}
set setup_margin 10
set hold_margin 5
set sram_hold_margin 18
if {$setup < $setup_margin || $hold < $hold_margin} {
  foreach mode {func shift} {
    set_mode $mode
    set_min_delay [expr {$sram_hold_margin - $hold_margin}] -to $sram_inputs
  }
  flow_repair_routed_timing $setup_margin $hold_margin $rules $max_routing_layer
  foreach mode {func shift} {
    set_mode $mode
    unset_path_exceptions -hold -to $sram_inputs
  }
  set_mode func
  report_clock_sinks repaired {ss ff}
  lassign [report_scene_slacks repaired] setup hold
}

set violations [flow_finish_route]
puts "eco: $violations routing violations"
if {$violations > 0} {
  error "routing violations after the ECO: $violations"
}
set faults [flow_check_wiring]
if {$faults > 0} {
  error "$faults wiring faults"
}

# footprint against the released layout
set moved 0
set total 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  incr total
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
set added_final 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added_final
  }
}
puts [format "eco footprint: %d cells added (%d by the netlist), %d removed, %d resized, %d moved, of %d placed cells" \
  $added_final [llength $added] [llength $removed] [llength $resized] $moved $total]
puts [format "eco timing: setup %.1f ps and hold %.1f ps released, %.1f ps and %.1f ps now" \
  $released_setup $released_hold $setup $hold]
save_stage eco
report_stage eco
