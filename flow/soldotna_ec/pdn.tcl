add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and the M5 straps of the standard cell rows
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $rail_strap_pitch -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# M6 and M7 mesh
# It shares these layers with the top's signals, so it stays at the pitch
# that the trunk and the reference wires were routed with.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {$mesh_pitch / 2 - 0.288}] -pitch $mesh_pitch -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$mesh_pitch / 2 - 0.544}] -pitch $mesh_pitch -offset 2.7

# M8 straps
# M8 carries no signal, so both rails alternate across the whole core.
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_x_end [ord::dbu_to_microns [$core xMax]]
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing [expr {$m8_pitch / 2 - $top_strap_width}] \
  -pitch $m8_pitch -offset 1.0

# M9 straps under the bump columns
# Each bump column gets four straps across the pad's width, run over the
# whole core height. A strap that would leave the core is left out in that
# column. Offsets place the straps' centre lines.
set strap_step [expr {($pad_size - $top_strap_width) / ($pad_straps - 1)}]
dict for {net origin} $bump_origin {
  lassign $origin bump_x bump_y
  for {set strap 0} {$strap < $pad_straps} {incr strap} {
    set centre [expr {$bump_x - ($pad_size - $top_strap_width) / 2 + $strap * $strap_step}]
    set columns $bump_columns
    while {$centre - $top_strap_width / 2 < $core_x} {
      set centre [expr {$centre + $bump_pitch}]
      incr columns -1
    }
    while {$centre + ($columns - 1) * $bump_pitch + $top_strap_width / 2 > $core_x_end} {
      incr columns -1
    }
    add_pdn_stripe -grid core -layer M9 -nets $net -width $top_strap_width -pitch $bump_pitch \
      -offset [expr {$centre - $core_x}] -number_of_straps $columns
  }
}

# V6 cuts and V8 cuts get an explicit pitch, because the default arrays
# break the cut spacing rules of the kit.
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their M5 strap pins meet M6 straps at twice the top's pitch, laid in pairs
# of both rails, one pair across the partition's middle, where sign-off
# draws a partition's current into its pins.
define_pdn_grid -name partition -macro -cells ec_port -voltage_domains CORE -halo $macro_halo
set partition_middle [expr {$partition_height / 2}]
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing $partition_pair_spacing -pitch $rail_strap_pitch \
  -offset [expr {fmod($partition_middle - 0.3, $rail_strap_pitch)}]
add_pdn_connect -grid partition -layers {M5 M6}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# SRAM supply pins are M4 bars across the macro, met by the M5 straps above
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# cut enclosure at strap ends
# The grid's via arrays fill the crossing of two straps to within a few nm of
# its edges. A strap wide enough encloses each cut on its two long sides; one
# no wider than the cut, as the straps that the grid adds beside the
# partitions at the core's east edge, encloses it only along its length, and
# where such a strap ends at a crossing its end cut is short of the kit's
# enclosure on two opposite sides (ASAP7 design rule manual, tables of the
# V4-V5, V6-V7 and V8-V9 rules). Such a strap end is moved out past the
# cut by that enclosure. Table: metal, cut layer, enclosure in um.
set cut_enclosures {
  M4 V4 0.011  M5 V4 0.011  M5 V5 0.011  M6 V6 0.011  M7 V6 0.011
  M7 V7 0.011  M8 V8 0.020  M9 V8 0.020
}
proc enclose_strap_ends {block table} {
  set tech [ord::get_db_tech]
  set moved 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      # straps too narrow to enclose a cut across them
      set narrow {}
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set metal [[$box getTechLayer] getName]
        set vertical [expr {[$box getDY] > [$box getDX]}]
        set across [expr {$vertical ? [$box getDX] : [$box getDY]}]
        foreach {table_metal cut enclosure} $table {
          if {$table_metal ne $metal} {
            continue
          }
          set cut_width [[$tech findLayer $cut] getWidth]
          set need [ord::microns_to_dbu $enclosure]
          if {$across < $cut_width + 2 * $need} {
            lappend narrow [list $box $cut $need $vertical]
          }
        }
      }
      if {![llength $narrow]} {
        continue
      }
      # the cuts inside each of them, and the ends they need
      set ends {}
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] via_x via_y
        foreach entry $narrow {
          lassign $entry strap cut need vertical
          if {[$box xMax] < [$strap xMin] || [$box xMin] > [$strap xMax] ||
              [$box yMax] < [$strap yMin] || [$box yMin] > [$strap yMax]} {
            continue
          }
          set key $strap
          if {![dict exists $ends $key]} {
            dict set ends $key [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax] $vertical]
          }
          lassign [dict get $ends $key] x0 y0 x1 y1
          foreach shape [$via getBoxes] {
            if {[[$shape getTechLayer] getName] ne $cut} {
              continue
            }
            set cx0 [expr {$via_x + [$shape xMin]}]
            set cy0 [expr {$via_y + [$shape yMin]}]
            set cx1 [expr {$via_x + [$shape xMax]}]
            set cy1 [expr {$via_y + [$shape yMax]}]
            if {$cx0 < [$strap xMin] || $cx1 > [$strap xMax] || $cy0 < [$strap yMin] || $cy1 > [$strap yMax]} {
              continue
            }
            if {$vertical} {
              set y0 [expr {min($y0, $cy0 - $need)}]
              set y1 [expr {max($y1, $cy1 + $need)}]
            } else {
              set x0 [expr {min($x0, $cx0 - $need)}]
              set x1 [expr {max($x1, $cx1 + $need)}]
            }
          }
          dict set ends $key [list $x0 $y0 $x1 $y1 $vertical]
        }
      }
      dict for {strap end} $ends {
        lassign $end x0 y0 x1 y1
        if {$x0 == [$strap xMin] && $y0 == [$strap yMin] && $x1 == [$strap xMax] && $y1 == [$strap yMax]} {
          continue
        }
        set layer [$strap getTechLayer]
        puts [format "grid: %s strap on %s at (%.3f %.3f)-(%.3f %.3f) um extended to (%.3f %.3f)-(%.3f %.3f) um" \
          $net_name [$layer getName] \
          [ord::dbu_to_microns [$strap xMin]] [ord::dbu_to_microns [$strap yMin]] \
          [ord::dbu_to_microns [$strap xMax]] [ord::dbu_to_microns [$strap yMax]] \
          [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
        odb::dbSBox_destroy $strap
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
        incr moved
      }
    }
  }
  puts "grid: $moved strap ends moved for cut enclosure"
}
enclose_strap_ends $block $cut_enclosures

# bump pads
# A bar across the top and the bottom of each pad joins its straps. Pads are
# clipped to the straps' ends, and a pad edge that would come near an end is
# moved onto it, to avoid a minimum step.
set m9 [[ord::get_db_tech] findLayer M9]
set pad_count 0
dict for {net origin} $bump_origin {
  lassign $origin bump_x bump_y
  set wire [lindex [[$block findNet $net] getSWires] 0]
  set core_y 1e9
  set core_y_end -1e9
  foreach box [$wire getWires] {
    if {[$box getTechLayer] eq $m9} {
      set core_y [expr {min($core_y, [ord::dbu_to_microns [$box yMin]])}]
      set core_y_end [expr {max($core_y_end, [ord::dbu_to_microns [$box yMax]])}]
    }
  }
  for {set column 0} {$column < $bump_columns} {incr column} {
    set x [expr {$bump_x + $column * $bump_pitch}]
    set left [expr {max($x - $pad_size / 2, $core_x)}]
    set right [expr {min($x + $pad_size / 2, $core_x_end)}]
    for {set row 0} {$row < $bump_rows} {incr row} {
      set y [expr {$bump_y + $row * $bump_pitch}]
      set bottom [expr {$y - $pad_size / 2}]
      set top [expr {$y + $pad_size / 2}]
      if {$bottom < $core_y + $top_strap_width} {
        set bottom $core_y
      }
      if {$top > $core_y_end - $top_strap_width} {
        set top $core_y_end
      }
      foreach bar [list [list $bottom [expr {$bottom + $top_strap_width}]] [list [expr {$top - $top_strap_width}] $top]] {
        lassign $bar from to
        odb::dbSBox_create $wire $m9 [ord::microns_to_dbu $left] [ord::microns_to_dbu $from] \
          [ord::microns_to_dbu $right] [ord::microns_to_dbu $to] STRIPE
      }
      incr pad_count
    }
  }
}
puts "grid: $pad_count bump pads of $pad_size um on M9"
