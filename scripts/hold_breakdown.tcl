source [file dirname [info script]]/../flow/soldotna_ec/setup.tcl

set out $::env(HOLD_OUT)
set step $::env(HOLD_STEP)
set earlier {floorplan place cts route eco}
set scenes {ss ff shift_ss shift_ff}
set partition_cell ec_port
set sram_cell fakeram_256x128

# the margin of the hold repair after the tree and on the global routes
set flow_hold_margin $hold_margin

proc need_file {path} {
  if {![file exists $path]} {
    error "missing input: $path"
  }
  return $path
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc base {name} {
  return [regsub {\[\d+\]$} $name {}]
}

proc mean {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}]
}

proc least {values} {
  return [tcl::mathfunc::min {*}$values]
}

proc field {rows index} {
  return [lmap row $rows {lindex $row $index}]
}

# instance names of a netlist, each with its cell
proc netlist_cells {path} {
  set cells {}
  set channel [open [need_file $path]]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s+([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(} $line -> cell name]
        && $cell ni {module input output inout wire assign}} {
      dict set cells [plain $name] $cell
    }
  }
  close $channel
  if {[dict size $cells] == 0} {
    error "no cells read from $path"
  }
  return $cells
}

proc hold_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc is_hold_buffer {pin} {
  return [string match hold* [get_full_name [$pin instance]]]
}

# delay and count of the hold buffers on a path
proc hold_delay {path} {
  set delay 0.0
  set count 0
  set input {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![is_hold_buffer $pin]} {
      continue
    }
    if {[$pin is_load]} {
      set input [get_property $point arrival]
    } elseif {$input ne ""} {
      set delay [expr {$delay + [get_property $point arrival] - $input}]
      incr count
      set input {}
    }
  }
  return [list $delay $count]
}

proc worst_min_path {option pin} {
  global scenes
  set worst {}
  foreach scene $scenes {
    set path [lindex [find_timing_paths -path_delay min $option $pin -scene $scene] 0]
    if {$path eq ""} {
      continue
    }
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
      set worst_scene $scene
    }
  }
  if {$worst eq ""} {
    return {}
  }
  return [list $worst $worst_scene]
}

# endpoint groups: partition pins by interface, SRAM pins, scan and data
# pins of the top's flops by where their paths start
proc endpoint_group {endpoint startpoint} {
  global partition_cell sram_cell
  if {[$endpoint is_top_level_port]} {
    return "output port [base [get_full_name $endpoint]]"
  }
  set cell [get_property [$endpoint instance] ref_name]
  set pin [base [get_property $endpoint lib_pin_name]]
  set from_port [$startpoint is_top_level_port]
  set source [expr {$from_port ? [base [get_full_name $startpoint]] : "register"}]
  if {$cell eq $partition_cell} {
    switch -glob $pin {
      tone_i - tone_q {return "partition tone data"}
      tone_index - tone_valid {return "partition tone index and valid"}
      ref_* {return "partition references"}
      cfg_* {return "partition configuration"}
      gain_* {return "partition gains"}
      default {return "partition $pin"}
    }
  } elseif {$cell eq $sram_cell} {
    switch $pin {
      wd_in {return "SRAM write data"}
      addr_in {return "SRAM address"}
      default {return "SRAM controls"}
    }
  } elseif {$pin eq "SI"} {
    return [expr {$from_port ? "scan_in port to first flop" : "scan shift between flops"}]
  } elseif {$pin eq "D"} {
    return "flop data from $source"
  }
  return "$cell/$pin from $source"
}

# Each hold buffer serves the endpoint of the worst hold path through it,
# over both modes at both corners: {endpoint {buffers}}, and the buffers on
# no constrained path.
proc served_endpoints {buffers} {
  set endpoints {}
  set unconstrained {}
  foreach inst $buffers {
    set found [worst_min_path -through [get_pins [$inst getName]/Y]]
    if {$found eq ""} {
      lappend unconstrained [$inst getName]
      continue
    }
    dict lappend endpoints [get_full_name [get_property [lindex $found 0] endpoint]] $inst
  }
  return [list $endpoints $unconstrained]
}

# capture side of a path, read from the timer's report
proc capture_figures {name scene} {
  with_output_to_variable text [list report_checks -path_delay min -scene $scene -to [get_pins $name] \
    -format full_clock_expanded -digits 2]
  set figures {}
  set previous {}
  set required 0
  foreach line [split $text \n] {
    if {[string match *data\ arrival\ time* $line]} {
      set required 1
      continue
    }
    if {!$required} {
      continue
    }
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library hold time)} \
          $line -> delay time label]} {
      if {![dict exists $figures capture]} {
        dict set figures capture $previous
      }
      dict set figures $label $delay
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s} $line -> delay time]} {
      set previous $time
    }
  }
  foreach label {capture {clock uncertainty} {library hold time}} {
    if {![dict exists $figures $label]} {
      error "no $label in the hold report of $name"
    }
  }
  if {![dict exists $figures {clock reconvergence pessimism}]} {
    dict set figures {clock reconvergence pessimism} 0.0
  }
  return $figures
}

# The flow's procedures write their copies of the constraints and their
# reports below the build folder, so that points at the output once the
# database is read.
file mkdir $out
set database_folder $build
proc load_database {stage parasitics} {
  global build database_folder out kit sdc_func sdc_shift
  need_file $database_folder/$stage.odb
  load_stage_corners $stage {ss ff} [dict create ss [partition_views ss] ff [partition_views ff]]
  flow_estimate_rules $kit/rcx_patterns.rules
  set build $out
  set ::clock_tree_built 1
  read_corner_modes [list func $sdc_func shift $sdc_shift] $parasitics
}

# What-if: the hold buffers of the tree's stage taken out of its database in
# memory and the stage's hold repair run again on fresh global routes, with
# one setting changed. Nothing is written back.
if {$step eq "whatif"} {
  set variant $::env(HOLD_VARIANT)
  load_database cts {global_route; estimate_parasitics -global_routing}
  set block [ord::get_db_block]
  set removed 0
  foreach inst [hold_buffers] {
    set input [[$inst findITerm A] getNet]
    set output [output_net $inst]
    if {[llength [$output getBTerms]] > 0} {
      error "[$inst getName] drives a port"
    }
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }

  set margin $flow_hold_margin
  switch $variant {
    flow {}
    eco_margin {
      set margin 8.1
    }
    no_uncertainty {
      foreach mode [flow_modes] {
        set_mode $mode
        set_clock_uncertainty -hold 0 [all_clocks]
      }
    }
    tone_registers {
      # tone inputs counted from the earliest rx_clk register of a
      # partition at FF, about 95 ps after the pin, less the 5% derate
      foreach mode [flow_modes] {
        set_mode $mode
        foreach port {0 1 2 3} {
          set_input_delay -clock rx_clk$port -min 90 \
            [get_ports "tone${port}_valid tone${port}_i[*] tone${port}_q[*] tone${port}_index[*]"]
        }
      }
    }
    default {
      error "no what-if named $variant"
    }
  }
  set_mode [lindex [flow_modes] 0]

  global_route
  estimate_parasitics -global_routing
  lassign [report_scene_slacks whatif_${variant}_before] setup_before hold_before
  global_route -start_incremental
  flow_repair_hold $margin
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  lassign [report_scene_slacks whatif_${variant}] setup hold

  set buffers [hold_buffers]
  lassign [served_endpoints $buffers] endpoints unconstrained
  set groups {}
  foreach {name served} $endpoints {
    lassign [worst_min_path -to [get_pins $name]] path
    dict incr groups [endpoint_group [get_property $path endpoint] [get_property $path startpoint]] [llength $served]
  }
  set report [open $out/whatif_$variant.txt w]
  puts $report [format "what-if %s on %s: %d hold buffers taken out, repair margin %.1f ps" $variant \
    $database_folder/cts.odb $removed $margin]
  puts $report [format "hold before repair %.1f ps, after %.1f ps; setup after %.1f ps" $hold_before $hold $setup]
  puts $report [format "hold buffers %d at %d endpoints, on no constrained path %d" [llength $buffers] \
    [dict size $endpoints] [llength $unconstrained]]
  foreach {group count} [lsort -integer -decreasing -stride 2 -index 1 $groups] {
    puts $report [format "%-32s %6d" $group $count]
  }
  close $report
  exit
}

# breakdown of a stage's database against the synthesized netlist
set stage $::env(HOLD_STAGE)
need_file $database_folder/$stage.odb
set synthesized [netlist_cells $netlist]
set stage_cells {}
foreach earlier_stage $earlier {
  dict set stage_cells $earlier_stage [netlist_cells $database_folder/$earlier_stage.v]
}

load_database $stage [list flow_extract_parasitics $kit/rcx_patterns.rules]
set block [ord::get_db_block]

# buffers, inverters and clock gates below some ports
proc buffer_trees {ports {through_gates 0}} {
  set block [ord::get_db_block]
  set found {}
  set nets {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "no port $port"
    }
    lappend nets [$bterm getNet]
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $found [$inst getName]]} {
        continue
      }
      set gate [expr {$through_gates && [string match ICG* [[$inst getMaster] getName]]
        && [[$iterm getMTerm] getName] eq "CLK"}]
      if {[is_buffer $inst] || $gate} {
        dict set found [$inst getName] 1
        lappend nets [output_net $inst]
      }
    }
  }
  return $found
}

set clock_cells [buffer_trees {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 pclk} 1]
set reset_cells [buffer_trees {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3 presetn}]
set scan_enable_cells [buffer_trees scan_en]

# Repair buffers are told apart by the names that the resizer gives them,
# which is the only record of the reason each was added.
set repair_kinds {
  load_slew {repair: slew}
  max_cap {repair: capacitance}
  max_length {repair: wire length}
  fanout {repair: fanout}
  rebuffer {setup repair: buffers}
  split {setup repair: buffers}
  remap {setup repair: rebuilt logic}
  clone {setup repair: cloned gates}
  input {port buffers}
  output {port buffers}
}

proc cell_kind {name master} {
  global synthesized clock_cells reset_cells scan_enable_cells repair_kinds partition_cell sram_cell
  if {$master eq $partition_cell} {
    return partitions
  } elseif {$master eq $sram_cell} {
    return SRAMs
  } elseif {[string match FILLER* $master]} {
    return fill
  } elseif {[string match DECAP* $master]} {
    return decap
  } elseif {[string match TAPCELL* $master]} {
    return taps
  } elseif {[regexp {^spare_\d+_} [plain $name]]} {
    return spares
  } elseif {[dict exists $synthesized [plain $name]]} {
    if {[dict get $synthesized [plain $name]] eq $master} {
      return "synthesis, as mapped"
    }
    return "synthesis, resized or other threshold"
  } elseif {[dict exists $clock_cells $name]} {
    if {[string match clkbuf* $name]} {
      return "clock: tree buffers"
    } elseif {[string match *_delay* $name]} {
      return "clock: insertion delay buffers"
    }
    return "clock: trunk and branch buffers"
  } elseif {[dict exists $reset_cells $name]} {
    return "reset distribution"
  } elseif {[dict exists $scan_enable_cells $name]} {
    return "scan-enable tree"
  } elseif {[string match hold* $name]} {
    return "hold buffers"
  } elseif {[string match TIE* $master]} {
    return "tie cells"
  }
  foreach {prefix kind} $repair_kinds {
    if {[regexp "^${prefix}\\d+\$" $name]} {
      return $kind
    }
  }
  return "other, added"
}

proc first_stage {name master} {
  global stage stage_cells earlier
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    return $stage
  }
  foreach earlier_stage $earlier {
    if {[dict exists [dict get $stage_cells $earlier_stage] [plain $name]]} {
      return $earlier_stage
    }
  }
  return $stage
}

# cells by kind and the stage that added them
set kinds {}
set others {}
set names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set names [plain $name] 1
  set kind [cell_kind $name $master]
  set added_in [expr {[string match synthesis* $kind] ? "synthesis" : [first_stage $name $master]}]
  dict update kinds $kind counts {
    dict incr counts $added_in
  }
  if {$kind eq "other, added"} {
    lappend others "$name ($master)"
  }
}
set removed 0
dict for {name cell} $synthesized {
  if {![dict exists $names $name]} {
    incr removed
  }
}
set macros [llength [get_cells -filter "ref_name == $partition_cell || ref_name == $sram_cell"]]

set steps [list synthesis {*}$earlier $stage]
set report [open $out/hold_breakdown.txt w]
puts $report "database $database_folder/$stage.odb, synthesized netlist $netlist"
puts $report ""
puts $report [format "%-40s %s %7s" kind [join [lmap column $steps {format %9s $column}] " "] total]
set order {
  "synthesis, as mapped" "synthesis, resized or other threshold"
  "hold buffers" "repair: slew" "repair: capacitance" "repair: wire length" "repair: fanout"
  "setup repair: buffers" "setup repair: rebuilt logic" "setup repair: cloned gates" "port buffers"
  "clock: trunk and branch buffers" "clock: insertion delay buffers" "clock: tree buffers"
  "reset distribution" "scan-enable tree" "tie cells" "other, added"
  spares taps fill decap partitions SRAMs
}
foreach kind [dict keys $kinds] {
  if {$kind ni $order} {
    lappend order $kind
  }
}
set standard 0
set added 0
set spare_count 0
foreach kind $order {
  set row {}
  set total 0
  foreach column $steps {
    set count [expr {[dict exists $kinds $kind $column] ? [dict get $kinds $kind $column] : 0}]
    lappend row [format %9d $count]
    incr total $count
  }
  if {$total == 0 && $kind ni {"hold buffers" "other, added"}} {
    continue
  }
  puts $report [format "%-40s %s %7d" $kind [join $row " "] $total]
  if {$kind eq "spares"} {
    set spare_count $total
  } elseif {$kind ni {taps fill decap partitions SRAMs}} {
    incr standard $total
    if {![string match synthesis* $kind]} {
      incr added $total
    }
  }
}
puts $report ""
puts $report "standard cells, taps, fill and spares aside: $standard, of which added after synthesis: $added; spares: $spare_count"
puts $report "synthesized standard cells: [expr {[dict size $synthesized] - $macros}], removed since: $removed"
foreach line [lrange $others 0 19] {
  puts $report "other, added: $line"
}
puts $report ""

# Without its hold buffers an endpoint would have about its slack less
# their delay in each scene. Their delay is given at FF, the worse of both
# modes, where most were needed.
set buffers [hold_buffers]
lassign [served_endpoints $buffers] endpoints unconstrained
set groups {}
foreach {name served} $endpoints {
  set worst_slack {}
  set unpadded {}
  set fast_slack {}
  foreach scene $scenes {
    set path [lindex [find_timing_paths -path_delay min -to [get_pins $name] -scene $scene] 0]
    if {$path eq ""} {
      continue
    }
    lassign [hold_delay $path] delay count
    set slack [get_property $path slack]
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
    }
    if {$unpadded eq "" || $slack - $delay < $unpadded} {
      set unpadded [expr {$slack - $delay}]
      set unpadded_scene $scene
      set group [endpoint_group [get_property $path endpoint] [get_property $path startpoint]]
      set start [get_full_name [get_property $path startpoint]]
    }
    if {$scene in {ff shift_ff} && ($fast_slack eq "" || $slack < $fast_slack)} {
      set fast_slack $slack
      set fast [list $scene $delay $count]
    }
  }
  lassign $fast fast_scene fast_delay fast_count
  dict lappend groups $group [list $name $unpadded_scene $fast_scene $fast_delay $fast_count [llength $served] \
    $start $unpadded $worst_slack]
}

puts $report "hold buffers: [llength $buffers], on no constrained path: [llength $unconstrained]"
puts $report "Each buffer serves the endpoint of the worst hold path through it, over [join $scenes {, }]."
puts $report "Delay is that of the hold buffers on the endpoint's path at FF, the worse of both modes."
puts $report "Unpadded is the endpoint's slack less the hold buffers' delay on its path, least over the"
puts $report "scenes, and the scene is where it is least for most endpoints. Margin only counts the buffers"
puts $report "of endpoints whose unpadded slack is at least 0, which only the repair's margin of"
puts $report "$flow_hold_margin ps asked for."
puts $report ""
puts $report [format "%-32s %7s %9s %9s %9s %9s %9s %9s %7s %8s" group buffers endpoints delay delay \
  unpadded unpadded slack margin scene]
puts $report [format "%-32s %7s %9s %9s %9s %9s %9s %9s %7s %8s" "" "" "" mean max min mean min only ""]
set ranked [lsort -integer -decreasing -index 1 [lmap {group rows} $groups {
  list $group [tcl::mathop::+ {*}[field $rows 5]]}]]
set total_buffers 0
set total_margin 0
foreach entry $ranked {
  lassign $entry group count
  set rows [dict get $groups $group]
  set margin_only 0
  set scene_counts {}
  foreach row $rows {
    if {[lindex $row 7] >= 0} {
      incr margin_only [lindex $row 5]
    }
    dict incr scene_counts [lindex $row 1]
  }
  incr total_buffers $count
  incr total_margin $margin_only
  puts $report [format "%-32s %7d %9d %9.1f %9.1f %9.1f %9.1f %9.1f %7d %8s" $group $count [llength $rows] \
    [mean [field $rows 3]] [tcl::mathfunc::max {*}[field $rows 3]] [least [field $rows 7]] \
    [mean [field $rows 7]] [least [field $rows 8]] $margin_only \
    [lindex [lsort -integer -decreasing -stride 2 -index 1 $scene_counts] 0]]
}
puts $report [format "%-32s %7d %9d %9s %9s %9s %9s %9s %7d" total $total_buffers [dict size $endpoints] \
  "" "" "" "" "" $total_margin]
if {$total_buffers + [llength $unconstrained] != [llength $buffers]} {
  error "hold buffers grouped: $total_buffers of [llength $buffers]"
}
set rows [concat {*}[dict values $groups]]
foreach bound {0 5 20} {
  set below [lmap row $rows {expr {[lindex $row 7] < $bound ? [lindex $row 5] : [continue]}}]
  puts $report [format "endpoints with unpadded slack under %d ps: %d, served by %d buffers" $bound \
    [llength $below] [tcl::mathop::+ 0 {*}$below]]
}
set slacks [lsort -real [field $rows 8]]
puts $report [format "padded endpoints: slack median %.1f ps, %d of %d at %.0f ps or more" \
  [lindex $slacks [expr {[llength $slacks] / 2}]] [llength [lmap slack $slacks {
    expr {$slack >= 2 * $flow_hold_margin ? $slack : [continue]}}]] [llength $slacks] [expr {2 * $flow_hold_margin}]]

# where each group's paths start, by scene
puts $report ""
foreach entry $ranked {
  set group [lindex $entry 0]
  set sources {}
  foreach row [dict get $groups $group] {
    set start [lindex $row 6]
    if {![string match */* $start]} {
      set start "port [base $start]"
    } else {
      set start [regsub {\[\d+\].*$} [regsub {\$.*$} [file dirname $start] {}] {}]
    }
    dict incr sources "[lindex $row 1] $start"
  }
  set listed [lrange [lsort -integer -decreasing -stride 2 -index 1 $sources] 0 11]
  puts $report "$group: [join [lmap {source count} $listed {format "%s %d" $source $count}] {, }]"
}

puts $report ""
puts $report "Mean of each group's paths at FF, the worse of both modes (ps): launch at the startpoint, data"
puts $report "delay less the hold buffers, capture clock, uncertainty, reconvergence credit, hold requirement,"
puts $report "and the padding that they ask for with the repair's margin."
puts $report [format "%-32s %8s %8s %8s %8s %8s %8s %8s" group launch data capture uncert credit hold need]
foreach entry $ranked {
  set group [lindex $entry 0]
  set figures {}
  foreach row [dict get $groups $group] {
    lassign $row name - scene delay
    set path [lindex [find_timing_paths -path_delay min -to [get_pins $name] -scene $scene] 0]
    set launch [get_property [lindex [get_property $path points] 0] arrival]
    set data [expr {[get_property $path arrival] - $launch - $delay}]
    set capture [capture_figures $name $scene]
    set credit [expr {abs([dict get $capture {clock reconvergence pessimism}])}]
    set hold [dict get $capture {library hold time}]
    set uncertainty [dict get $capture {clock uncertainty}]
    set need [expr {[dict get $capture capture] + $uncertainty - $credit + $hold + $flow_hold_margin - $launch - $data}]
    lappend figures [list $launch $data [dict get $capture capture] $uncertainty $credit $hold $need]
  }
  puts $report [format "%-32s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $group {*}[lmap index {0 1 2 3 4 5 6} {
    mean [field $figures $index]}]]
}

# every timed input pin of the partitions, padded or not
set families {}
foreach cell [get_cells -filter "ref_name == $partition_cell"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set name [get_full_name $pin]
    set found [worst_min_path -to $pin]
    if {$found eq ""} {
      continue
    }
    lassign $found path scene
    set capture [capture_figures $name $scene]
    dict lappend families [endpoint_group $pin [get_property $path startpoint]] [list [get_property $path slack] \
      [dict get $capture capture] [dict get $capture {library hold time}] [dict exists $endpoints $name]]
  }
}
puts $report ""
puts $report "Partition input pins by interface: worst hold slack over the scenes, and in the scene of each"
puts $report "pin's worst path the mean clock arrival at the pin and the view's hold requirement (ps)."
puts $report [format "%-32s %6s %7s %9s %9s %9s" interface pins padded "slack min" capture hold]
foreach family [lsort [dict keys $families]] {
  set rows [dict get $families $family]
  puts $report [format "%-32s %6d %7d %9.1f %9.1f %9.1f" $family [llength $rows] \
    [tcl::mathop::+ {*}[field $rows 3]] [least [field $rows 0]] [mean [field $rows 1]] [mean [field $rows 2]]]
}
close $report

# representative paths: the most padded endpoint of each group and one at
# its median padding, at FF and where its unpadded slack is least
set paths [open $out/hold_paths.txt w]
foreach entry $ranked {
  set group [lindex $entry 0]
  set rows [lsort -real -index 3 [dict get $groups $group]]
  set picks [list [lindex $rows end]]
  if {[llength $rows] > 2} {
    lappend picks [lindex $rows [expr {[llength $rows] / 2}]]
  }
  foreach row $picks {
    lassign $row name unpadded_scene fast_scene delay count served start unpadded
    foreach scene [lsort -unique [list $fast_scene $unpadded_scene]] {
      set path [lindex [find_timing_paths -path_delay min -to [get_pins $name] -scene $scene] 0]
      lassign [hold_delay $path] delay count
      puts $paths [format "=== %s: %s, scene %s, %d hold buffers, %.1f ps of them, unpadded %.1f ps (%s)" \
        $group $name $scene $count $delay $unpadded $unpadded_scene]
      with_output_to_variable text [list report_checks -path_delay min -scene $scene -to [get_pins $name] \
        -format full_clock_expanded -fields {cap slew} -digits 1]
      puts $paths $text
    }
  }
}
close $paths

# every padded endpoint
set listing [open $out/hold_endpoints.txt w]
puts $listing [join {group endpoint "unpadded scene" "fast scene" "delay at FF" "buffers on path" "buffers served" \
  startpoint unpadded "slack min"} \t]
foreach entry $ranked {
  set group [lindex $entry 0]
  foreach row [dict get $groups $group] {
    puts $listing [join [concat [list $group] [lmap value $row {
      expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.1f $value] : $value}}]] \t]
  }
}
close $listing

set channel [open $out/hold_breakdown.txt]
puts [read $channel]
close $channel
