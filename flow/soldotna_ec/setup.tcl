set design soldotna_ec
set root [file normalize [file dirname [info script]]/../..]
set build $::env(FLOW_BUILD)
set netlist $::env(FLOW_NETLIST)
set sdc_func $::env(FLOW_SDC_FUNC)
set sdc_shift $::env(FLOW_SDC_SHIFT)
set blocks $::env(FLOW_VIEWS)

foreach part {kit stage checks reports scan spares} {
  source $root/flow/lib/$part.tcl
}
set_thread_count $::env(FLOW_THREADS)

# floorplan
# The outline is frozen with the RTL, so that a later netlist can't move it.
set die_width 362.88
set die_height 270.0
set core_margin 2.16
set channel 8.64
set buffer_strip 10.8
set macro_halo 2.16
set macro_orientations {R0 MY}
set engine_width 90.72
set sram_spacing 10.8
set sram_west *g_bank?0?.g_word?*?.u_sram*
set sram_east *g_bank?1?.g_word?*?.u_sram*
set tap_distance 25

# power grid
# One bump a rail every 50 um each way, VDD bumps 25 um east of the VSS
# bumps. Each bump lands on a 16 um M9 pad, made of the four M9 straps of its
# column joined at the pad's edges, since M9 is at most 2 um wide.
set rail_strap_pitch 5.4
set mesh_pitch 10.8
set bump_pitch 50.0
set bump_origin {VSS {7.56 10.16} VDD {32.56 10.16}}
set bump_columns 7
set bump_rows 6
set pad_size 16.0
set pad_straps 4
set top_strap_width 1.6
set m8_pitch 6.0
set partition_pair_spacing 0.312

# placement
set place_density 0.55
set max_fanout 24
set scan_chains {16 core_clk 17 core_clk 18 core_clk 19 pclk}
set scan_band 5.4
set reset_buffer BUFx12f_ASAP7_75t_R
set reset_span 60.0
set reset_layers M6-M7
set revision_bits 8
# the REVISION parameter of the register file's straps
set revision 0x00

# One spare module stands beside the register file's read logic and one
# beside the status snapshot, besides those of the grid.
set spare_radius 30.0
set spare_margin 3.0
set spare_anchors {{^u_regs\.[^.]+$} {^u_regs\.u_status_crossing\.(held|apb)_status\[}}

# clock tree
# Every core_clk sink is aimed at the middle of its insertion window at SS.
set insertion_target 530.0
set trunk_buffer BUFx12f_ASAP7_75t_R
set hub_buffer BUFx16f_ASAP7_75t_R
set delay_buffer BUFx4_ASAP7_75t_R
set rx_buffer BUFx6f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_skew 40
set clock_slew 60
# The fan-out's reference registers hang on a branch of their own, this far
# ahead of the target, and on the ungated branch when it is empty.
set reference_lead 30.0

# timing repair
# Against the sign-off timing of the worst hold paths, global routes read
# hold up to 13.8 ps high (SRAM write data at FF, on a trial layout of
# release 1.2) and 9.8 ps (clean_ready, release 1.1), within 1 ps at the
# median. Repair on global routes aims that far and no further.
set hold_margin 13.8

# routing
# Clock nets that reach no register or macro clock pin, the trunk among
# them, run on M6 and M7.
set signal_layers M2-M7
set clock_layers M6-M7
set max_routing_layer M7

# The slow view is named in the environment and the others lie beside it.
proc partition_views {corner} {
  global blocks
  lassign $blocks lef slow
  set view [dict get {ss slow tt typical ff fast} $corner]
  return [list $lef [string map [list _slow.lib _$view.lib] $slow]]
}

# kit and partition views for one corner or several
proc load_top {stage corners} {
  global build
  if {[llength $corners] == 1} {
    read_kit $corners [partition_views $corners]
  } else {
    read_kit $corners
    read_lef [lindex [partition_views ss] 0]
    foreach corner $corners {
      read_liberty -corner $corner [lindex [partition_views $corner] 1]
    }
  }
  read_db $build/$stage.odb
  kit_settings

  # estimates from the extraction rules
  flow_estimate_rules $::kit/rcx_patterns.rules
}

# func on the corners, shift as scenes of its own
proc read_modes {corners} {
  global sdc_func sdc_shift
  set_mode func
  read_constraints $sdc_func
  set_mode shift
  set scenes [lmap scene [flow_scenes] {lindex $scene 1}]
  foreach corner $corners {
    if {"shift_$corner" ni $scenes} {
      define_scene shift_$corner -mode shift \
        -liberty [concat [kit_liberty $corner] [lindex [partition_views $corner] 1]]
    }
  }
  read_constraints $sdc_shift
  set_mode func
}

# The unread APB data bits (pwdata[31:23]) drive nothing. Once port delays
# refer to a pin of the built tree, the timer counts such a port as an
# endpoint of its own, which is no path left unchecked.
proc check_top_constraints {} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock \
    -multiple_clock -loops -generated_clocks
  set report [drop_spare_clock_pins [sta::redirect_string_end]]
  set faults {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name]} {
      continue
    }
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
      continue
    }
    lappend faults $line
  }
  if {[llength $faults] > 0} {
    puts $report
    error "timing constraints leave paths unchecked"
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc odb_inst {cell} {
  return [[ord::get_db_block] findInst [get_full_name $cell]]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_x {iterm} {
  lassign [$iterm getAvgXY] - x y
  return $x
}

proc pin_y {iterm} {
  lassign [$iterm getAvgXY] - x y
  return $y
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    incr sum_x [pin_x $iterm]
    incr sum_y [pin_y $iterm]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc add_buffer {cell name location args} {
  lassign $location x y
  set inst [insert_buffer -buffer_cell $cell -buffer_name $name -net_name $name \
    -location [list [microns $x] [microns $y]] {*}$args]
  return [odb_inst $inst]
}

# the top's regional gates, by the region that owns each
proc top_gates {} {
  set gates {}
  foreach region {u_engine u_cov} {
    set cells [get_cells -filter "ref_name =~ ICG*" $region.*]
    if {[llength $cells] != 1} {
      error "$region holds [llength $cells] clock gates, not one"
    }
    dict set gates $region [odb_inst [lindex $cells 0]]
  }
  return $gates
}

proc partition_clock_pins {} {
  set pins {}
  foreach cell [get_cells -filter "ref_name == ec_port"] {
    lappend pins [[odb_inst $cell] findITerm core_clk]
  }
  return [lsort -command {apply {{a b} {expr {[pin_x $a] - [pin_x $b]}}}} $pins]
}

# sinks below a net, through buffers and inverters
proc net_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        lappend nets [output_net $load]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc tree_sinks {inst} {
  return [net_sinks [output_net $inst]]
}

# nominal insertion from the port at one corner, in ps
proc insertions {iterms {corner ss} {port core_clk}} {
  set origin [rise_arrival [get_ports $port] $corner]
  set values {}
  foreach iterm $iterms {
    set arrival [rise_arrival [sta_pin $iterm] $corner]
    if {$arrival eq ""} {
      error "no $port arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend values [expr {$arrival - $origin}]
  }
  return $values
}

proc mean_insertion {iterms {corner ss}} {
  set values [insertions $iterms $corner]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Clock branches of the top, one line a branch and corner. Insertion counts
# from the branch's clock port.
proc report_top_clock {stage corners} {
  global build
  set block [ord::get_db_block]
  set gates [top_gates]
  set engine [dict get $gates u_engine]
  set store [dict get $gates u_cov]
  set srams {}
  foreach cell [get_cells -filter "ref_name == fakeram_256x128"] {
    lappend srams [[odb_inst $cell] findITerm clk]
  }
  set branches [list \
    partition_pins core_clk [partition_clock_pins] \
    top_gates core_clk [list [$engine findITerm CLK] [$store findITerm CLK]] \
    engine_tree core_clk [tree_sinks $engine] \
    store_tree core_clk [tree_sinks $store] \
    store_srams core_clk $srams \
    ungated core_clk [tree_sinks [odb_inst [get_cells clock_ungated*]]] \
    pclk pclk [net_sinks [[$block findBTerm pclk] getNet]]]
  foreach port {0 1 2 3} {
    lappend branches rx_pin$port rx_clk$port [net_sinks [[$block findBTerm rx_clk$port] getNet]]
  }
  file mkdir $build/reports
  set channel [open $build/reports/${stage}_clock.rpt w]
  puts $channel [format "%-6s %-16s %6s %8s %8s %8s %8s" corner branch sinks min max mean spread]
  foreach corner $corners {
    foreach {branch port iterms} $branches {
      set values [insertions $iterms $corner $port]
      set least [tcl::mathfunc::min {*}$values]
      set most [tcl::mathfunc::max {*}$values]
      set line [format "%-6s %-16s %6d %8.1f %8.1f %8.1f %8.1f" $corner $branch [llength $values] \
        $least $most [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$most - $least}]]
      puts $channel $line
      puts "clock: $line"
    }
  }
  close $channel
}

# the router's rule check over the whole design, as a count of markers
proc routing_violations {report} {
  drt::check_drc -output_file $report
  set category [[ord::get_db_block] findMarkerCategory DRC]
  if {$category eq "NULL"} {
    error "the rule check left no markers category"
  }
  return [$category getMarkerCount]
}
