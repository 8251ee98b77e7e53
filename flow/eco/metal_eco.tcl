set level $::env(FLOW_LEVEL)
source [file dirname [info script]]/../$level/setup.tcl
set started [clock milliseconds]
set start $::env(FLOW_START)
set change_list $::env(FLOW_CHANGES)

# kit, partition views and the routed release, both modes at both corners
# The constraints are read before routing, so that the router takes the
# changed nets by slack. Without them, a trial on release 1.2's partition
# moved the wires of 7 nets that it did not touch, and with them none.
set views {}
if {$design eq "soldotna_ec"} {
  set views [dict create ss [partition_views ss] ff [partition_views ff]]
}
set scene_libraries [read_kit_corners {ss ff} $views]
read_db $start
kit_settings
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_corner_modes [list func $sdc_func shift $::env(FLOW_SDC_SHIFT)] \
  [list flow_extract_parasitics $kit/rcx_patterns.rules]
report_scene_slacks metal_eco_start

# cells, fill and wires of the start
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc fill_shapes {} {
  set shapes {}
  foreach fill [[ord::get_db_block] getFills] {
    set rect [$fill getRect]
    lappend shapes [list [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return [lsort $shapes]
}

proc via_name {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return [$via getName]
}

# every net's shapes, routed and special, as a sorted list
proc net_wires {} {
  set wires {}
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set walk [odb::dbWireShapeItr]
      $walk begin $wire
      while {[$walk next $shape]} {
        if {[$shape isVia]} {
          lappend shapes [list [via_name $shape] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        } else {
          lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lappend shapes [list [$via getName] {*}[$box getViaXY]]
        } else {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {[llength $shapes] > 0} {
      dict set wires [$net getName] [lsort $shapes]
    }
  }
  return $wires
}

set cells_before [cell_places]
set fill_before [fill_shapes]
set wires_before [net_wires]
puts "metal eco: start [file normalize $start], [dict size $cells_before] cells, [dict size $wires_before] nets with wires"

# change list
# Lines, with # for a comment:
#   new NET                a net that later joins use
#   join INSTANCE/PIN NET  the pin leaves its net for NET
#   leave INSTANCE/PIN high|low, or leave INSTANCE/PIN
#                          a spare input goes back to its module's tie net,
#                          a spare output is left open
#   strap BIT VALUE        revision bit BIT (0 to 7) is strapped to VALUE
# Spares are the cells spare_NN_KIND_K, spare_NN_tiehi and spare_NN_tielo of
# a spare module. Of other cells only an input pin on an existing net may
# move, to another net. A list that would leave an input floating, or give
# a net two drivers, is refused whole.
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc find_pin {where word} {
  if {![regexp {^(.+)/([^/]+)$} $word -> name pin]} {
    error "$where: $word is no INSTANCE/PIN"
  }
  set inst [find_object Inst $name]
  if {$inst eq "NULL"} {
    error "$where: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    error "$where: [[$inst getMaster] getName] $name has no signal pin $pin"
  }
  return $iterm
}

proc find_signal_net {where name} {
  set net [find_object Net $name]
  if {$net eq "NULL"} {
    error "$where: no net $name"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    error "$where: $name is a supply net"
  }
  return $net
}

# the spare module of a spare cell, with its hierarchy, or nothing
proc spare_module {inst} {
  set kinds {nand2|nor2|inv|xor2|aoi22|oai22|ao22|buf|sdfh}
  if {[regexp "^(.*\\.)?(spare_\\d+)_(?:(?:$kinds)_\[01\]|tiehi|tielo)\$" [plain [$inst getName]] -> prefix module]} {
    return $prefix$module
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend drivers [$bterm getName]
    }
  }
  return $drivers
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      lappend loads [$bterm getName]
    }
  }
  return $loads
}

# Spares, straps and their tie nets are kept (dont_touch), which the
# database enforces on every connection. Each move lifts that for itself and
# puts it back.
proc move_pin {iterm net} {
  set kept {}
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach object $kept {
    $object setDoNotTouch 1
  }
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {pin_name $iterm}]]
}

proc touch {args} {
  global touched_nets pins_before
  foreach net $args {
    if {$net ne "NULL"} {
      if {![dict exists $pins_before [$net getName]]} {
        dict set pins_before [$net getName] [net_pins $net]
      }
      dict set touched_nets [$net getName] $net
    }
  }
}

set touched_nets {}
set pins_before {}
set touched_cells {}
set new_nets {}
set applied {}
set straps {}
set strap_nets {}

global_route -start_incremental
set channel [open $change_list]
set lines [split [read $channel] \n]
close $channel
set number 0
foreach line $lines {
  incr number
  set words [regexp -inline -all {\S+} [regsub {#.*$} $line {}]]
  if {[llength $words] == 0} {
    continue
  }
  set where "[file tail $change_list] line $number"
  set verb [lindex $words 0]
  set count [llength $words]
  switch -- $verb {
    new {
      if {$count != 2} {
        error "$where: new takes one net name"
      }
      set name [lindex $words 1]
      if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
        error "$where: a new net takes a plain name, not $name"
      }
      if {[find_object Net $name] ne "NULL"} {
        error "$where: net $name exists already"
      }
      set net [odb::dbNet_create $block $name]
      dict set new_nets $name $net
      touch $net
    }
    join {
      if {$count != 3} {
        error "$where: join takes INSTANCE/PIN and a net"
      }
      set iterm [find_pin $where [lindex $words 1]]
      set inst [$iterm getInst]
      set net [find_signal_net $where [lindex $words 2]]
      set old [$iterm getNet]
      if {$old ne "NULL" && [$old getName] eq [$net getName]} {
        error "$where: [pin_name $iterm] is on [plain [$net getName]] already"
      }
      if {[spare_module $inst] eq ""} {
        if {![$iterm isInputSignal] || $old eq "NULL" || [dict exists $new_nets [$old getName]]} {
          error "$where: [plain [$inst getName]] is no spare, and [pin_name $iterm] is no load of an existing net"
        }
      }
      if {[$iterm isOutputSignal] && [llength [net_drivers $net]] > 0} {
        error "$where: [plain [$net getName]] would have two drivers, [join [net_drivers $net] {, }] and [pin_name $iterm]"
      }
      move_pin $iterm $net
      touch $old $net
      dict set touched_cells [$inst getName] $inst
    }
    leave {
      if {$count ni {2 3}} {
        error "$where: leave takes INSTANCE/PIN and, for an input, high or low"
      }
      set iterm [find_pin $where [lindex $words 1]]
      set inst [$iterm getInst]
      set module [spare_module $inst]
      if {$module eq ""} {
        error "$where: [plain [$inst getName]] is no spare"
      }
      set old [$iterm getNet]
      if {[$iterm isInputSignal]} {
        set level_name [lindex $words 2]
        if {$level_name ni {high low}} {
          error "$where: a spare input leaves for its module's high or low tie net"
        }
        set tie [find_object Inst ${module}_tie[dict get {high hi low lo} $level_name]]
        if {$tie eq "NULL" || [output_iterm $tie] eq "NULL" || [[output_iterm $tie] getNet] eq "NULL"} {
          error "$where: spare module [plain $module] has no $level_name tie net"
        }
        set net [[output_iterm $tie] getNet]
        if {$old ne "NULL" && [$old getName] eq [$net getName]} {
          error "$where: [pin_name $iterm] is on [plain [$net getName]] already"
        }
      } else {
        if {$count != 2} {
          error "$where: a spare output is left open, with no net named"
        }
        if {$old eq "NULL"} {
          error "$where: [pin_name $iterm] is open already"
        }
        set net NULL
      }
      move_pin $iterm $net
      touch $old $net
      dict set touched_cells [$inst getName] $inst
    }
    strap {
      if {$count != 3 || ![regexp {^[0-7]$} [lindex $words 1]] || ![regexp {^[01]$} [lindex $words 2]]} {
        error "$where: strap takes a bit from 0 to 7 and a value of 0 or 1"
      }
      lassign $words - bit value
      if {[dict size $straps] == 0} {
        set straps [strap_pairs]
      }
      if {![dict exists $straps $bit high] || ![dict exists $straps $bit low]} {
        error "$where: no revision strap pair for bit $bit"
      }
      set to [dict get $straps $bit [expr {$value ? "high" : "low"}]]
      set from [dict get $straps $bit [expr {$value ? "low" : "high"}]]
      set to_pin [output_iterm $to]
      set from_pin [output_iterm $from]
      set bit_net [$from_pin getNet]
      set free_net [$to_pin getNet]
      if {$free_net ne "NULL" && [llength [net_loads $free_net]] > 0} {
        error "$where: revision bit $bit is $value already"
      }
      if {$bit_net eq "NULL" || [llength [net_loads $bit_net]] == 0} {
        error "$where: neither cell of revision bit $bit drives the bit"
      }

      # The two cells trade nets, so that the idle one keeps its own.
      move_pin $to_pin $bit_net
      move_pin $from_pin $free_net
      touch $bit_net $free_net

      # A strap stays on the lowest routing layers.
      lappend strap_nets [$bit_net getName]
      dict set touched_cells [$to getName] $to
      dict set touched_cells [$from getName] $from
    }
    default {
      error "$where: unknown change $verb"
    }
  }
  lappend applied "[format %3d $number]  [join $words { }]"
  puts "metal eco: [join $words { }]"
}
if {[llength $applied] == 0} {
  error "[file tail $change_list] holds no change"
}

# no input left floating, no net with two drivers or none
dict for {name inst} $touched_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "the changes would leave [pin_name $iterm] floating"
    }
  }
}
# A joined spare flop takes D only with SE on its module's low tie net.
dict for {name inst} $touched_cells {
  if {[regexp {^(spare_\d+)_sdfh_\d+$} [plain $name] -> module]} {
    set clock [[$inst findITerm CLK] getNet]
    set enable [[$inst findITerm SE] getNet]
    if {$clock ne "NULL" && [$clock getName] ne "${module}_low"
        && ($enable eq "NULL" || [$enable getName] ne "${module}_low")} {
      error "the changes would clock [plain $name] with SE off ${module}_low, so it would never take D"
    }
  }
}

dict for {name net} $touched_nets {
  set drivers [net_drivers $net]
  set loads [net_loads $net]
  if {[llength $drivers] > 1} {
    error "the changes would give [plain $name] the drivers [join $drivers {, }]"
  }
  if {[llength $loads] > 0 && [llength $drivers] == 0} {
    error "the changes would leave [join $loads {, }] on [plain $name] floating"
  }
  if {[dict exists $new_nets $name] && ([llength $drivers] == 0 || [llength $loads] == 0)} {
    error "the new net [plain $name] needs a driver and a load"
  }
}

# the straps after the changes read the RTL's revision
if {[odb::dbIntProperty_find $block revision_straps] ne "NULL"} {
  set straps [strap_pairs]
  set value 0
  dict for {bit pair} $straps {
    lassign [strapped_cell $pair $bit] side
    set value [expr {$value | (($side eq "high") << $bit)}]
  }
  if {$value != $revision} {
    error [format "the straps read revision 0x%02x, the RTL's is 0x%02x" $value $revision]
  }
  puts [format "metal eco: straps read revision 0x%02x" $value]
}

# Only the touched nets lose their wires, and of those a net that only
# gained loads keeps them, so that the router adds its branches alone. Routing
# such a net anew moved the wires of untouched neighbours in the dense
# register file. A net that keeps no pin goes.
set kept_wires 0
foreach name [dict keys $touched_nets] {
  set net [dict get $touched_nets $name]
  set wire [$net getWire]
  set before [dict get $pins_before $name]
  set gained_only [expr {[llength $before] > 0 && [llength [lmap pin $before {
    expr {$pin in [net_pins $net] ? [continue] : $pin}}]] == 0}]
  if {$wire ne "NULL" && $gained_only} {
    incr kept_wires
  } elseif {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
    puts "metal eco: [plain $name] keeps no pin and is removed"
  }
}
if {[llength $strap_nets] > 0} {
  flow_net_layers [get_nets $strap_nets] M2-M3
}
puts "metal eco: $kept_wires touched nets keep their wires and gain branches"
global_route -end_incremental

# routing of the touched nets, first and ahead of their neighbours
file mkdir $build/reports
flow_route_nets_first [dict keys $touched_nets] -output_drc $build/reports/metal_eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $max_routing_layer
set violations [flow_finish_route]
puts "metal eco: $violations routing violations"
if {$violations > 0} {
  error "routing violations after the metal ECO: $violations, see $build/reports/metal_eco_drc.rpt"
}
set faults [flow_check_wiring]
if {$faults > 0} {
  error "$faults wiring faults"
}

# base layers
# A metal-only change keeps every cell, fillers too, in its place and size.
set cells_after [cell_places]
set base_faults {}
dict for {name place} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend base_faults "[plain $name] removed"
  } elseif {[lindex [dict get $cells_after $name] 0] ne [lindex $place 0]} {
    lappend base_faults "[plain $name] resized to [lindex [dict get $cells_after $name] 0]"
  } elseif {[dict get $cells_after $name] ne $place} {
    lappend base_faults "[plain $name] moved"
  }
}
dict for {name place} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend base_faults "[plain $name] added"
  }
}
if {[fill_shapes] ne $fill_before} {
  lappend base_faults "fill changed"
}
if {[llength $base_faults] > 0} {
  error "not a metal-only change: [llength $base_faults] faults, such as [join [lrange $base_faults 0 4] {, }]"
}

# nets whose wires changed
# The router may move wires of nets that the changes left alone, to make room.
set wires_after [net_wires]
set rerouted {}
set neighbours {}
foreach name [lsort -unique [concat [dict keys $wires_before] [dict keys $wires_after]]] {
  set was [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : {}}]
  set now [expr {[dict exists $wires_after $name] ? [dict get $wires_after $name] : {}}]
  if {$was ne $now} {
    lappend rerouted $name
    if {![dict exists $touched_nets $name]} {
      lappend neighbours $name
    }
  }
}

# layers and vias whose shapes changed
set changed_layers {}
set net_layers {}
foreach name $rerouted {
  set was [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : {}}]
  set now [expr {[dict exists $wires_after $name] ? [dict get $wires_after $name] : {}}]
  set layers {}
  foreach shape [concat $was $now] {
    if {($shape in $was) != ($shape in $now)} {
      dict incr changed_layers [lindex $shape 0]
      dict incr layers [lindex $shape 0]
    }
  }
  dict set net_layers $name [lsort -dictionary [dict keys $layers]]
}
set changed_layers [lsort -dictionary [dict keys $changed_layers]]
puts "metal eco: [dict size $touched_nets] nets touched by the changes"
puts "metal eco: shapes changed on [join $changed_layers {, }]"
puts "metal eco: [llength $rerouted] nets rerouted, [llength $neighbours] of them untouched neighbours"

# timing on the extracted routes, both modes at both corners
flow_extract_parasitics $kit/rcx_patterns.rules
report_scene_slacks metal_eco

# worst paths of the new logic (through the new nets) and through every
# touched net, in each scene
set path_sets [list "new nets" [lmap name [dict keys $new_nets] {plain $name}] \
  "touched nets" [lmap name [dict keys $touched_nets] {plain $name}]]
set path_report [open $build/reports/metal_eco_paths.rpt w]
puts $path_report [format "%-12s %-9s %-5s %9s  %s" through scene check slack_ps "startpoint -> endpoint"]
set path_details {}
foreach {label names} $path_sets {
  if {[llength $names] == 0} {
    continue
  }
  foreach entry [flow_scenes] {
    lassign $entry scene name mode
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -through [get_nets $names] \
        -group_path_count 1 -endpoint_path_count 1 -scenes $scene] 0]
      set check [dict get {max setup min hold} $side]
      if {$path eq ""} {
        error "no $check path through the $label in scene $name"
      }
      set line [format "%-12s %-9s %-5s %9.1f  %s -> %s" $label $name $check [expr {[$path slack] * 1e12}] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
      puts $path_report $line
      puts "metal eco: $line"
      if {$label eq "new nets"} {
        with_output_to_variable text [list report_checks -path_delay $side -through [get_nets $names] \
          -scene $scene -fields {slew cap fanout} -digits 1]
        append path_details "\n$label, $name $check\n$text"
      }
    }
  }
}
puts $path_report $path_details
close $path_report

set channel [open $build/reports/metal_eco.rpt w]
puts $channel "start [file normalize $start]"
puts $channel "changes [file normalize $change_list]"
puts $channel [join $applied \n]
puts $channel "\ntouched nets [dict size $touched_nets]"
foreach name [lsort [dict keys $touched_nets]] {
  puts $channel "  [plain $name]"
}
puts $channel "\nshapes changed on [join $changed_layers {, }]"
dict for {name layers} $net_layers {
  puts $channel "  [plain $name]: [join $layers {, }]"
}
puts $channel "\nrerouted nets [llength $rerouted], of which neighbours [llength $neighbours]"
foreach name $neighbours {
  puts $channel "  [plain $name]"
}
close $channel

# spares used and left
# A spare is used when an input has left its module's tie nets or its
# output drives a net. Those left near the register file are counted by kind
# within the level's spare radius of the centre of its cells.
set regfile_points {}
foreach inst [$block getInsts] {
  if {[string match {u_regs.*} [plain [$inst getName]]]} {
    lappend regfile_points [cell_center $inst]
  }
}
set regfile_center [center_of $regfile_points]
set spare_rows {}
set used_count 0
set left_count 0
set near_left {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(.+)_(\d)$} [plain [$inst getName]] -> module kind copy]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      set used [expr {$used || $net ne "NULL"}]
    } elseif {$net eq "NULL" || [$net getName] ni [list spare_${module}_low spare_${module}_high]} {
      set used 1
    }
  }
  set distance [to_microns [point_distance [cell_center $inst] $regfile_center]]
  lappend spare_rows [list [plain [$inst getName]] $module $kind [expr {$used ? "used" : "left"}] $distance]
  if {$used} {
    incr used_count
  } else {
    incr left_count
    if {$distance <= $spare_radius} {
      dict incr near_left $kind
    }
  }
}
set channel [open $build/reports/spares.txt w]
puts $channel "spare modules [[odb::dbIntProperty_find $block spare_modules] getValue]"
puts $channel "spare cells [expr {$used_count + $left_count + 2 * [[odb::dbIntProperty_find $block spare_modules] getValue]}]"
puts $channel "spare cells used $used_count"
puts $channel "spare gates and flops left $left_count"
puts $channel [format "left within %.1f um of the register file's centre: %s" $spare_radius \
  [join [lmap {kind count} [lsort -stride 2 $near_left] {string cat $kind " " $count}] {, }]]
puts $channel "\ninstance module kind state distance_um"
foreach row [lsort -index 0 $spare_rows] {
  if {[lindex $row 3] eq "used"} {
    puts $channel [format "%s %s %s %s %.2f" {*}$row]
  }
}
close $channel
puts "metal eco: $used_count spare cells used, $left_count gates and flops left"

save_stage final

# layout
# The cells' GDS and LEF come from the kit at run time, and the top's
# partitions from the partition's routed GDS beside its views.
set lefs [list $kit/lef/asap7_tech_1x_201209.lef]
set cell_gds {}
foreach vt $kit_vts {
  lappend lefs $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend cell_gds $kit/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
lappend lefs $kit/lef/fakeram_256x128.lef
set merge [list -rd tech=$kit/KLayout/asap7.lyt -rd design_def=$build/final.def -rd top=$design \
  -rd out=$build/final.gds -rd cells=$cell_gds]
if {$design eq "soldotna_ec"} {
  lassign $blocks partition_lef
  lappend lefs $partition_lef
  set merge_script $root/flow/soldotna_ec/merge_gds.py
  lappend merge -rd blocks=[file dirname [file dirname $partition_lef]]/final.gds
} else {
  set merge_script $root/flow/lib/merge_gds.py
}

# A failed merge takes the stage's outputs with it, so that make runs it again.
file delete $build/final.gds
if {[catch {exec klayout -zz -r $merge_script {*}$merge -rd lefs=$lefs 2>@1} message]
    || ![file exists $build/final.gds]} {
  file delete $build/final.odb $build/final.def $build/final.v $build/final.gds
  error "GDS merge failed: $message"
}
puts $message
puts [format "metal eco: run time %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
