set root [file normalize [file dirname [info script]]/..]
source $root/flow/lib/kit.tcl

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set level [setting HANDOFF_LEVEL]
set out [setting HANDOFF_OUT]
set layout [setting HANDOFF_DEF]
set sources [open [setting HANDOFF_SOURCES] a]
set rules $kit/rcx_patterns.rules
set views {}
if {[info exists ::env(HANDOFF_VIEWS)]} {
  set views $::env(HANDOFF_VIEWS)
}

# The DEF is the layout that the GDS was merged from and that sign-off
# reads. Extracted from the database instead, about 1% of the top's wire
# pieces go missing, which moves flat setup by a few ps.
read_kit ss $views
read_def $layout
if {[[ord::get_db_block] getName] ne $level} {
  error "$layout holds [[ord::get_db_block] getName], not $level"
}

# netlists
# Fill, tap and decap cells have no logic. Tie cells stay in the logical
# netlist, because they drive pins such as pready through buffers.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp [setting HANDOFF_PHYSICAL_ONLY] [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
if {[llength $physical_only] == 0} {
  error "no library cell matches [setting HANDOFF_PHYSICAL_ONLY]"
}
file mkdir $out/netlist
write_verilog -remove_cells $physical_only $out/netlist/$level.v
write_verilog -include_pwr_gnd $out/netlist/${level}_physical.v
puts $sources "netlist/$level.v $layout, without physical-only cells"
puts $sources "netlist/${level}_physical.v $layout, every cell with its supplies"

set instances [[ord::get_db_block] getInsts]
set removed [llength [lmap inst $instances {
  expr {[[$inst getMaster] getName] in $physical_only ? 1 : [continue]}
}]]
set spare_count [llength [lmap inst $instances {expr {[string match spare_* [$inst getName]] ? 1 : [continue]}}]]
puts "handoff: $level netlist of [expr {[llength $instances] - $removed - $spare_count}] logic cells and $spare_count\
  spares, and $removed physical-only cells besides"

# spare cells and revision straps
# A metal-only change finds a spare by module and kind, and a revision bit by
# its pair of tie cells. Places are the cells' origins.
proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# A gate or flop is used when an input has left its module's tie nets or its
# output drives a net, as the metal-only ECO counts them. A tie cell is used
# only when its output has left its own tie net.
proc spare_state {inst module tie} {
  set ties [list spare_${module}_low spare_${module}_high]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$tie ne ""} {
      set used [expr {$net ne "NULL" && [$net getName] ne "spare_${module}_[dict get {tiehi high tielo low} $tie]"}]
    } elseif {[$iterm isOutputSignal]} {
      set used [expr {$net ne "NULL"}]
    } else {
      set used [expr {$net eq "NULL" || [$net getName] ni $ties}]
    }
    if {$used} {
      return used
    }
  }
  return left
}

file mkdir $out/spares
set channel [open $out/spares/${level}_spares.csv w]
puts $channel "instance,module,kind,master,x_um,y_um,state"
set modules {}
set spares 0
set states {used 0 left 0}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
  if {![regexp {^spare_(\d+)_(?:(nand2|nor2|inv|xor2|aoi22|oai22|ao22|buf|sdfh)_[01]|(tiehi|tielo))$} [$inst getName] \
        -> module kind tie]} {
    continue
  }
  lassign [$inst getLocation] x y
  set state [spare_state $inst $module $tie]
  puts $channel [join [list [$inst getName] $module $kind$tie [[$inst getMaster] getName] [microns $x] [microns $y] $state] ,]
  dict set modules $module 1
  dict incr states $state
  incr spares
}
close $channel
if {$spares == 0} {
  error "$layout holds no spare cells"
}
puts $sources "spares/${level}_spares.csv $layout, spare cells by module and kind, used or left"
puts "handoff: $level spare list of $spares cells in [dict size $modules] modules"
puts "handoff: $level spares used [dict get $states used], left [dict get $states left]"

if {$level eq "soldotna_ec"} {
  set straps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_regs\.u_revision\.g_bit\[(\d+)\]\.u_(high|low)$} [string map {\\ {}} [$inst getName]] -> bit side]} {
      dict set straps $bit $side $inst
    }
  }
  if {[dict size $straps] != 8} {
    error "$layout holds [dict size $straps] revision bits, not 8"
  }
  set channel [open $out/spares/${level}_straps.csv w]
  puts $channel "bit,value,strapped,other,x_um,y_um"
  foreach bit [lsort -integer [dict keys $straps]] {
    set strapped {}
    foreach side {high low} pin {H L} value {1 0} {
      if {![dict exists $straps $bit $side]} {
        error "revision bit $bit has no u_$side cell"
      }
      set net [[[dict get $straps $bit $side] findITerm $pin] getNet]
      if {$net ne "NULL" && [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] > 0} {
        lappend strapped $side $value
      }
    }
    if {[llength $strapped] != 2} {
      error "revision bit $bit is read from [expr {[llength $strapped] / 2}] of its tie cells, not one"
    }
    lassign $strapped side value
    set other [dict get {high low low high} $side]
    set inst [dict get $straps $bit $side]
    lassign [$inst getLocation] x y
    puts $channel [join [list $bit $value [string map {\\ {}} [$inst getName]] \
      [string map {\\ {}} [[dict get $straps $bit $other] getName]] [microns $x] [microns $y]] ,]
  }
  close $channel
  puts $sources "spares/${level}_straps.csv $layout, revision bits and their tie cells"
  puts "handoff: $level strap list of [dict size $straps] revision bits"
}

# parasitics, one SPEF for each model of the kit's extraction rules
set channel [open $rules]
set models [regexp -all -inline -line {^DensityModel\s+(\d+)\s*$} [read $channel]]
close $channel
if {[llength $models] == 0} {
  error "$rules holds no extraction model"
}
file mkdir $out/spef
foreach {line index} $models {
  define_process_corner -ext_model_index $index rc$index
  extract_parasitics -ext_model_file $rules
  write_spef $out/spef/${level}_rc$index.spef
  puts $sources "spef/${level}_rc$index.spef $layout, model $index of [file tail $rules]"
  puts "handoff: $level parasitics of model $index of [file tail $rules]"
}
close $sources
