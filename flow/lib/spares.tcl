# cells of a spare module by kind: count, master, pins on the low and the
# high tie net
set spare_kinds {
  nand2 {2 NAND2x1_ASAP7_75t_R {A B} {}}
  nor2 {2 NOR2x1_ASAP7_75t_R {} {A B}}
  inv {2 INVx1_ASAP7_75t_R {A} {}}
  xor2 {1 XOR2x1_ASAP7_75t_R {A B} {}}
  aoi22 {1 AOI22x1_ASAP7_75t_R {A1 A2 B1 B2} {}}
  oai22 {1 OAI22x1_ASAP7_75t_R {} {A1 A2 B1 B2}}
  ao22 {1 AO22x1_ASAP7_75t_R {} {A1 A2 B1 B2}}
  buf {1 BUFx4_ASAP7_75t_R {A} {}}
  sdfh {2 SDFHx1_ASAP7_75t_R {CLK D SE} {SI}}
}
set spare_ties {tielo TIELOx1_ASAP7_75t_R L low tiehi TIEHIx1_ASAP7_75t_R H high}

# three rows of a module, west to east, the ties in the middle
set spare_rows {
  {sdfh_0 nand2_0 nor2_0 inv_0 buf_0}
  {tielo tiehi xor2_0 aoi22_0 oai22_0 ao22_0}
  {sdfh_1 nand2_1 nor2_1 inv_1}
}

set revision_strap_pattern {^u_regs\.u_revision\.g_bit\[(\d+)\]\.u_(high|low)$}

proc spare_name {module suffix} {
  return [format "spare_%02d_%s" $module $suffix]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc is_spare {inst} {
  return [regexp {^spare_\d+_} [$inst getName]]
}

proc is_logic_cell {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && ![is_spare $inst]}]
}

proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc center_of {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc to_microns {value} {
  return [expr {$value * [ord::dbu_to_microns 1]}]
}

proc point_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {hypot($ax - $bx, $ay - $by)}]
}

# every module cell: {suffix master low_pins high_pins}
proc spare_cells {} {
  global spare_kinds spare_ties
  set cells {}
  dict for {kind entry} $spare_kinds {
    lassign $entry count master low high
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [list ${kind}_$k $master $low $high]
    }
  }
  foreach {suffix master pin side} $spare_ties {
    lappend cells [list $suffix $master {} {}]
  }
  return $cells
}

# legal spots

# Free row space by row height: {y {{x0 x1} ...}}, the rows less fixed cells
# and what spares and straps already hold.
proc free_rows {} {
  global spare_free spare_row_height spare_site spare_orients
  set block [ord::get_db_block]
  set spare_free {}
  set spare_orients {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spare_free [$box yMin] [list [$box xMin] [$box xMax]]
    dict set spare_orients [$box yMin] [$row getOrient]
    set spare_row_height [expr {[$box yMax] - [$box yMin]}]
    set spare_site [[$row getSite] getWidth]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && ([$inst isFixed] || [is_spare $inst])} {
      set box [$inst getBBox]
      take_space [$box yMin] [$box xMin] [$box xMax]
    }
  }
}

proc take_space {y x0 x1} {
  global spare_free
  if {![dict exists $spare_free $y]} {
    return
  }
  set kept {}
  foreach span [dict get $spare_free $y] {
    lassign $span a b
    if {$b <= $x0 || $a >= $x1} {
      lappend kept $span
      continue
    }
    if {$a < $x0} {
      lappend kept [list $a $x0]
    }
    if {$b > $x1} {
      lappend kept [list $x1 $b]
    }
  }
  dict set spare_free $y $kept
}

proc overlap_spans {first second} {
  set spans {}
  foreach one $first {
    lassign $one a b
    foreach two $second {
      lassign $two c d
      set x0 [expr {max($a, $c)}]
      set x1 [expr {min($b, $d)}]
      if {$x1 > $x0} {
        lappend spans [list $x0 $x1]
      }
    }
  }
  return $spans
}

# Lower left corner of the free block of rows nearest a point, for a block
# of the given width and number of rows.
proc legal_spot {point width rows} {
  global spare_free spare_row_height spare_site
  lassign $point tx ty
  set best {}
  foreach y [lsort -integer [dict keys $spare_free]] {
    set cy [expr {$y + $rows * $spare_row_height / 2.0}]
    if {$best ne "" && abs($cy - $ty) >= $best_distance} {
      continue
    }
    set spans [dict get $spare_free $y]
    for {set k 1} {$k < $rows && [llength $spans] > 0} {incr k} {
      set level [expr {$y + $k * $spare_row_height}]
      if {![dict exists $spare_free $level]} {
        set spans {}
        break
      }
      set spans [overlap_spans $spans [dict get $spare_free $level]]
    }
    foreach span $spans {
      lassign $span a b
      if {$b - $a < $width} {
        continue
      }
      set x [expr {min(max($tx - $width / 2.0, $a), $b - $width)}]
      set x [expr {$a + int(($x - $a) / $spare_site) * $spare_site}]
      set spot_distance [point_distance [list $tx $ty] [list [expr {$x + $width / 2.0}] $cy]]
      if {$best eq "" || $spot_distance < $best_distance} {
        set best [list $x $y]
        set best_distance $spot_distance
      }
    }
  }
  if {$best eq ""} {
    error "no free rows for a block of [to_microns $width] um near [to_microns $tx] [to_microns $ty] um"
  }
  return $best
}

# cells in rows from a corner, west to east, the space taken
proc place_rows {corner rows} {
  global spare_row_height spare_orients
  lassign $corner x0 y
  foreach row $rows {
    set x $x0
    foreach inst $row {
      $inst setOrient [dict get $spare_orients $y]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
    }
    take_space $y $x0 $x
    incr y $spare_row_height
  }
}

proc rows_width {rows} {
  set width 0
  foreach row $rows {
    set sum 0
    foreach inst $row {
      incr sum [[$inst getMaster] getWidth]
    }
    set width [expr {max($width, $sum)}]
  }
  return $width
}

# points of a square lattice that lie in a row
proc row_points {step} {
  set points {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + $step - 1) / $step * $step}]
    if {$y >= [$box yMax]} {
      continue
    }
    for {set x [expr {([$box xMin] + $step - 1) / $step * $step}]} {$x <= [$box xMax]} {incr x $step} {
      lappend points [list $x $y]
    }
  }
  return $points
}

# spare modules

# one module at the legal spot nearest a point; returns its center
proc add_spare_module {module point} {
  global spare_rows
  set block [ord::get_db_block]
  set db [ord::get_db]
  set nets {}
  foreach {side name} {low low high high} {
    dict set nets $side [odb::dbNet_create $block [spare_name $module $name]]
  }
  set insts {}
  foreach cell [spare_cells] {
    lassign $cell suffix master low high
    set inst [odb::dbInst_create $block [$db findMaster $master] [spare_name $module $suffix]]
    dict set insts $suffix $inst
    foreach pin $low {
      [$inst findITerm $pin] connect [dict get $nets low]
    }
    foreach pin $high {
      [$inst findITerm $pin] connect [dict get $nets high]
    }
  }
  [[dict get $insts tielo] findITerm L] connect [dict get $nets low]
  [[dict get $insts tiehi] findITerm H] connect [dict get $nets high]

  set rows [lmap row $spare_rows {lmap suffix $row {dict get $insts $suffix}}]
  set width [rows_width $rows]
  set corner [legal_spot $point $width [llength $rows]]
  place_rows $corner $rows
  return [center_of [lmap inst [dict values $insts] {cell_center $inst}]]
}

# Spare modules on a square grid over the core, kept where logic or rows lie
# within the radius, then one beside each anchor (a pattern of cell names),
# then more wherever a cell or row is still out of reach. The grid and the
# reach leave a margin for the cells that legalization and repair move later.
proc add_spare_modules {radius margin {anchors {}}} {
  set block [ord::get_db_block]
  set radius [ord::microns_to_dbu $radius]
  set reach [expr {$radius - [ord::microns_to_dbu $margin]}]
  set pitch [expr {$reach * sqrt(2)}]
  free_rows

  # Empty rows count as well as cells, since repairs put buffers there later:
  # on a trial of the top, chains of them on the scan inputs round the SRAM
  # banks stood 75 um from the nearest module.
  set places [row_points [ord::microns_to_dbu 5]]
  foreach inst [$block getInsts] {
    if {[is_logic_cell $inst]} {
      lappend places [cell_center $inst]
    }
  }

  # grid
  set core [$block getCoreArea]
  set grid {}
  foreach axis {x y} low [list [$core xMin] [$core yMin]] high [list [$core xMax] [$core yMax]] {
    set count [expr {int(ceil(($high - $low) / $pitch))}]
    set start [expr {$low + (($high - $low) - ($count - 1) * $pitch) / 2.0}]
    set values {}
    for {set k 0} {$k < $count} {incr k} {
      lappend values [expr {$start + $k * $pitch}]
    }
    dict set grid $axis $values
  }
  set points {}
  foreach y [dict get $grid y] {
    foreach x [dict get $grid x] {
      foreach place $places {
        if {[point_distance $place [list $x $y]] <= $radius} {
          lappend points [list $x $y]
          break
        }
      }
    }
  }
  set centers {}
  foreach point $points {
    lappend centers [add_spare_module [llength $centers] $point]
  }
  set on_grid [llength $centers]

  # anchors
  foreach pattern $anchors {
    set found {}
    foreach inst [$block getInsts] {
      if {[regexp $pattern [plain_name $inst]]} {
        lappend found [cell_center $inst]
      }
    }
    if {[llength $found] == 0} {
      error "no cell matches the spare anchor $pattern"
    }
    lappend centers [add_spare_module [llength $centers] [center_of $found]]
  }

  # places out of reach
  set open {}
  foreach place $places {
    set covered 0
    foreach center $centers {
      if {[point_distance $place $center] <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend open $place
    }
  }
  while {[llength $open] > 0} {
    set step [expr {max(1, [llength $open] / 200)}]
    set best {}
    for {set i 0} {$i < [llength $open]} {incr i $step} {
      set candidate [lindex $open $i]
      set count 0
      foreach place $open {
        if {[point_distance $place $candidate] <= $reach} {
          incr count
        }
      }
      if {$best eq "" || $count > $best_count} {
        set best $candidate
        set best_count $count
      }
    }
    set center [add_spare_module [llength $centers] $best]
    lappend centers $center
    set left [lmap place $open {expr {[point_distance $place $center] > $reach ? $place : [continue]}}]
    if {[llength $left] == [llength $open]} {
      error [format "no spare module reaches %.1f %.1f um" \
        [to_microns [lindex $best 0]] [to_microns [lindex $best 1]]]
    }
    set open $left
  }

  # kept through every repair
  global_connect
  set names {}
  set nets {}
  for {set module 0} {$module < [llength $centers]} {incr module} {
    foreach cell [spare_cells] {
      lappend names [spare_name $module [lindex $cell 0]]
    }
    lappend nets [spare_name $module low] [spare_name $module high]
  }
  set_dont_touch [get_cells $names]
  set_dont_touch [get_nets $nets]
  odb::dbIntProperty_create $block spare_modules [llength $centers]
  puts [format "spares: %d modules, %d on the grid at a pitch of %.2f um, %d beside anchors, %d for places out of reach" \
    [llength $centers] $on_grid [to_microns $pitch] [llength $anchors] \
    [expr {[llength $centers] - $on_grid - [llength $anchors]}]]
}

# revision straps

# The strap pairs of the revision field by bit: {bit {high low}}.
proc strap_pairs {} {
  global revision_strap_pattern
  set straps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $revision_strap_pattern [plain_name $inst] -> bit side]} {
      dict set straps $bit $side $inst
    }
  }
  return $straps
}

# The strapped cell of a pair: the one whose net something reads.
proc strapped_cell {pair bit} {
  set strapped {}
  foreach side {high low} pin {H L} {
    set net [[[dict get $pair $side] findITerm $pin] getNet]
    if {$net ne "NULL" && [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] > 0} {
      lappend strapped $side $net
    }
  }
  if {[llength $strapped] != 2} {
    error "revision bit $bit: [expr {[llength $strapped] / 2}] cells of its pair are read"
  }
  return $strapped
}

# Each pair stands side by side next to the cell that reads its bit, its
# strapped cell first, and the value of the straps is the RTL's revision.
proc place_revision_straps {bits revision} {
  set block [ord::get_db_block]
  set straps [strap_pairs]
  free_rows
  set value 0
  for {set bit 0} {$bit < $bits} {incr bit} {
    foreach side {high low} {
      if {![dict exists $straps $bit $side]} {
        error "revision bit $bit has no u_$side cell"
      }
    }
    lassign [strapped_cell [dict get $straps $bit] $bit] side net
    set value [expr {$value | (($side eq "high") << $bit)}]
    set readers [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    set pair [list [dict get $straps $bit $side] [dict get $straps $bit [expr {$side eq "high" ? "low" : "high"}]]]
    set corner [legal_spot [center_of [lmap inst $readers {cell_center $inst}]] [rows_width [list $pair]] 1]
    place_rows $corner [list $pair]
    set_dont_touch [get_cells [lmap inst $pair {$inst getName}]]
    set_dont_touch [get_nets [$net getName]]
    puts [format "straps: bit %d on u_%s, net %s, read by %s" $bit $side [$net getName] [[lindex $readers 0] getName]]
  }
  if {$value != $revision} {
    error [format "the straps read revision 0x%02x, the RTL's is 0x%02x" $value $revision]
  }
  puts [format "straps: revision 0x%02x" $value]
  odb::dbIntProperty_create $block revision_straps $bits
}

# stage checks

# Every spare module on record is whole: each cell there in its own master,
# kept, with its inputs and nothing else on its module's tie nets. Every
# strap pair on record is there and kept, one cell of it drives its read bit
# net alone, and the straps read the RTL's revision.
proc check_spares {stage} {
  global spare_ties
  set block [ord::get_db_block]
  set record [odb::dbIntProperty_find $block spare_modules]
  if {$record eq "NULL"} {
    if {$stage eq "floorplan"} {
      return
    }
    error "$stage: no spare modules on record"
  }
  set modules [$record getValue]
  set faults {}
  set count 0
  set expected {}
  for {set module 0} {$module < $modules} {incr module} {
    set loads {low {} high {}}
    foreach cell [spare_cells] {
      lassign $cell suffix master low high
      set name [spare_name $module $suffix]
      dict set expected $name 1
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend faults "$name missing"
        continue
      }
      incr count
      if {[[$inst getMaster] getName] ne $master} {
        lappend faults "$name is [[$inst getMaster] getName], not $master"
      }
      if {![$inst isDoNotTouch]} {
        lappend faults "$name not kept"
      }
      foreach side {low high} pins [list $low $high] {
        foreach pin $pins {
          dict lappend loads $side $name/$pin
        }
      }
    }
    foreach {suffix master pin side} $spare_ties {
      set name [spare_name $module $side]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        lappend faults "$name missing"
        continue
      }
      if {![$net isDoNotTouch]} {
        lappend faults "$name not kept"
      }
      set driver [spare_name $module $suffix]/$pin
      set found [lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
      if {$found ne [lsort [list $driver {*}[dict get $loads $side]]]} {
        lappend faults "$name ties other pins than its module's"
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[is_spare $inst] && ![dict exists $expected [$inst getName]]} {
      lappend faults "[$inst getName] is not on record"
    }
  }
  puts "$stage: spares: $modules modules, $count cells"

  set record [odb::dbIntProperty_find $block revision_straps]
  if {$record ne "NULL"} {
    set straps [strap_pairs]
    set cells 0
    set value 0
    for {set bit 0} {$bit < [$record getValue]} {incr bit} {
      foreach side {high low} master {TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R} {
        if {![dict exists $straps $bit $side]} {
          lappend faults "revision bit $bit lost u_$side"
          continue
        }
        set inst [dict get $straps $bit $side]
        incr cells
        if {[[$inst getMaster] getName] ne $master || ![$inst isDoNotTouch]} {
          lappend faults "revision bit $bit: u_$side changed"
        }
      }
      if {![dict exists $straps $bit low] || ![dict exists $straps $bit high]} {
        continue
      }
      if {[catch {strapped_cell [dict get $straps $bit] $bit} strapped]} {
        lappend faults $strapped
        continue
      }
      lassign $strapped side net
      set value [expr {$value | (($side eq "high") << $bit)}]
      if {![$net isDoNotTouch]} {
        lappend faults "revision bit $bit: [$net getName] not kept"
      }
      set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
      if {$drivers ne [list [dict get $straps $bit $side]]} {
        lappend faults "revision bit $bit: [$net getName] is not driven by u_$side alone"
      }
    }
    if {$value != $::revision} {
      lappend faults [format "the straps read revision 0x%02x, the RTL's is 0x%02x" $value $::revision]
    }
    puts [format "%s: straps: %d revision bits, %d cells, revision 0x%02x" $stage [$record getValue] $cells $value]
  }

  if {[llength $faults] > 0} {
    error "$stage: [llength $faults] spare faults: [join [lrange $faults 0 9] {; }]"
  }
}

# final report

# Modules, cells, area and the reach of the spares over the logic, into the
# level's reports. The bar is the Euclidean distance from each logic cell's
# center to its nearest module's center, and the Manhattan one is for
# information.
proc report_spares {radius} {
  global build
  set block [ord::get_db_block]
  set modules [[odb::dbIntProperty_find $block spare_modules] getValue]
  set members {}
  set spare_area 0.0
  set cell_area 0.0
  set count 0
  set logic {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^spare_(\d+)_} [$inst getName] -> module]} {
      dict lappend members [scan $module %d] [cell_center $inst]
      set spare_area [expr {$spare_area + $area}]
      incr count
    } else {
      lappend logic $inst
    }
  }
  set centers [lmap module [lsort -integer [dict keys $members]] {center_of [dict get $members $module]}]

  set worst 0.0
  set worst_manhattan 0.0
  foreach inst $logic {
    lassign [cell_center $inst] x y
    set nearest {}
    set nearest_manhattan {}
    set index 0
    foreach center $centers {
      lassign $center cx cy
      set d [expr {hypot($x - $cx, $y - $cy)}]
      if {$nearest eq "" || $d < $nearest} {
        set nearest $d
        set module $index
      }
      set m [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$nearest_manhattan eq "" || $m < $nearest_manhattan} {
        set nearest_manhattan $m
      }
      incr index
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [list [plain_name $inst] $module]
    }
    if {$nearest_manhattan > $worst_manhattan} {
      set worst_manhattan $nearest_manhattan
      set worst_manhattan_cell [plain_name $inst]
    }
  }
  set worst [to_microns $worst]
  set worst_manhattan [to_microns $worst_manhattan]
  set verdict [expr {$worst <= $radius ? "PASS" : "FAIL"}]

  set lines [list \
    "spare modules [llength $centers]" \
    "spare cells $count" \
    [format "spare area %.2f um2, %.2f%% of %.2f um2 of standard cells" $spare_area \
      [expr {100 * $spare_area / $cell_area}] $cell_area] \
    [format "logic cells %d" [llength $logic]] \
    [format "largest distance %.2f um, from %s to module %02d" $worst {*}$worst_cell] \
    [format "largest Manhattan distance %.2f um, from %s" $worst_manhattan $worst_manhattan_cell] \
    [format "%s spare reach: %.2f um, at most %.1f um" $verdict $worst $radius]]
  file mkdir $build/reports
  set channel [open $build/reports/spares.txt w]
  puts $channel [join $lines \n]
  close $channel
  foreach line $lines {
    puts "final: $line"
  }
  if {$modules != [llength $centers]} {
    error "$modules spare modules on record, [llength $centers] placed"
  }
  if {$verdict ne "PASS"} {
    error [format "a logic cell lies %.2f um from its nearest spare module, beyond %.1f um" $worst $radius]
  }
}
