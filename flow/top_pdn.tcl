add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 straps outside the partitions, M7 straps over everything,
# and the M8 and M9 mesh that stands in for the core grid's bumps
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the deck wants 45 nm between V6 cuts, pdngen's default arrays give 34
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions, joined by the M7 straps on their M6 supply pins
# The M5 straps end 2.5 um below the partitions' south edges, so that a wire
# to a partition pin in line with a strap can step round its end, and none
# run in the strip above the partitions, where the north ports lie straight
# above their partition pins. The band under them has no rows, and the
# strip's rails are fed from the channels (see the floorplan).
define_pdn_grid -name partition -voltage_domains CORE -macro -cells khiva_part \
  -orient {R0} -halo [list 0.5 $south_gap 0.5 [expr {$die_height - $part_top}]]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# uniform macros
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# supply of the strip above the partitions
# The partition grid's halo keeps every core strap out of the strip, where the
# north ports' wires run, so the port buffers' rails were fed only from the
# channels and dropped 40.9% (S6). Two M6 straps run along the strip, joined
# to the M7 straps that reach it, and short M5 straps with the channels' via
# stacks bring them down to the rails. The M5 straps stand only where no
# north pin's M3 or M5 track lies, since each port runs straight down to its
# partition pin.
foreach name {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58 via5_6_120_288_1_2_58_322 via6_7_544_288_3_2_340_80
    via7_8_544_1600_21_7_78_78} {
  set via($name) [$block findVia $name]
  if {$via($name) eq "NULL"} {
    utl::error FLW 16 "no via $name in the grid for the strip's supply"
  }
}
set tech [[ord::get_db] getTech]
foreach layer_name {M3 M5 M6 M7 M8} {
  set strap_layer($layer_name) [$tech findLayer $layer_name]
}
proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# rails of the strip, those that run over the partitions
foreach net_name {VDD VSS} {
  set supply_net($net_name) [$block findNet $net_name]
  set rails($net_name) {}
  foreach swire [$supply_net($net_name) getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"
          && [$box yMin] > [dbu $part_top] && [$box xMax] - [$box xMin] > [dbu $part_width]} {
        lappend rails($net_name) [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set rails($net_name) [lsort -integer $rails($net_name)]
  if {[llength $rails($net_name)] < 2} {
    utl::error FLW 17 "[llength $rails($net_name)] $net_name rails in the strip"
  }
  set strip_wire($net_name) [odb::dbSWire_create $supply_net($net_name) ROUTED]
}

# M6 straps on the lowest VDD rail and on the VSS rail three rows above it
set strap_y(VDD) [lindex $rails(VDD) 0]
foreach y $rails(VSS) {
  if {$y > $strap_y(VDD) + [dbu 0.8]} {
    set strap_y(VSS) $y
    break
  }
}
set half_strap [dbu 0.144]
foreach net_name {VDD VSS} {
  odb::dbSBox_create $strip_wire($net_name) $strap_layer(M6) 0 [expr {$strap_y($net_name) - $half_strap}] \
    [dbu $die_width] [expr {$strap_y($net_name) + $half_strap}] STRIPE
}

# M7 straps on the partitions' centre lines
# A partition's supply point lies on its centre line, and its drop grew with
# the distance along the partition's M6 pins to the nearest M7 strap of the
# net: about 8 mV within 2 um, 13.4 to 14.6 mV at 3 to 5 um (S9). Each net
# gets a strap within 1 um of every centre, where the regular pitch leaves
# none, from the partition's south edge to the strip's M6 strap, with vias
# to the partition's M6 pins and to the M8 mesh.
set m7_boxes {}
set m8_boxes {}
foreach net_name {VDD VSS} {
  foreach swire [$supply_net($net_name) getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set shape [list $net_name [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      if {[$box getTechLayer] eq $strap_layer(M7)} {
        lappend m7_boxes $shape
      } elseif {[$box getTechLayer] eq $strap_layer(M8)} {
        lappend m8_boxes $shape
      }
    }
  }
}
foreach net_name {VDD VSS} {
  set pin_ys($net_name) {}
  foreach mpin [[$part_master findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $strap_layer(M6) && [$box xMax] - [$box xMin] > [$part_master getWidth] / 2} {
        lappend pin_ys($net_name) [expr {[dbu $part_y] + ([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}

set strap_half [dbu 0.272]
set strap_gap [dbu 0.48]
set strap_grid [dbu 0.016]
set strap_bottom [dbu $part_y]
set centre_straps 0
foreach x $part_x {
  set mid_x [expr {round(([dbu $x] + [dbu $part_width] / 2.0) / $strap_grid) * $strap_grid}]
  foreach net_name {VDD VSS} {
    set strap_top [expr {$strap_y($net_name) + $half_strap}]
    set near 0
    foreach shape $m7_boxes {
      lassign $shape shape_net x_min x_max y_min y_max
      if {$shape_net eq $net_name && $y_max > $strap_bottom && $y_min < [dbu $part_top]
          && abs(($x_min + $x_max) / 2 - $mid_x) <= [dbu 1.0]} {
        set near 1
      }
    }
    if {$near} {
      continue
    }

    # nearest place clear of every other M7 strap
    set strap_x ""
    for {set step 0} {$step < 200 && $strap_x eq ""} {incr step} {
      foreach sign {-1 1} {
        set place_x [expr {$mid_x + $sign * $step * $strap_grid}]
        set clear 1
        foreach shape $m7_boxes {
          lassign $shape shape_net x_min x_max y_min y_max
          if {$y_max > $strap_bottom && $y_min < $strap_top
              && $place_x + $strap_half + $strap_gap > $x_min && $place_x - $strap_half - $strap_gap < $x_max} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set strap_x $place_x
          break
        }
      }
    }
    if {$strap_x eq ""} {
      utl::error FLW 18 "no room for a $net_name M7 strap near the centre of the partition at $x um"
    }

    odb::dbSBox_create $strip_wire($net_name) $strap_layer(M7) [expr {$strap_x - $strap_half}] $strap_bottom \
      [expr {$strap_x + $strap_half}] $strap_top STRIPE
    lappend m7_boxes [list $net_name [expr {$strap_x - $strap_half}] [expr {$strap_x + $strap_half}] $strap_bottom $strap_top]
    foreach y $pin_ys($net_name) {
      odb::dbSBox_create $strip_wire($net_name) $via(via6_7_544_288_3_2_340_80) $strap_x $y STRIPE
    }
    set mesh_vias 0
    foreach shape $m8_boxes {
      lassign $shape shape_net x_min x_max y_min y_max
      set y [expr {($y_min + $y_max) / 2}]
      if {$shape_net eq $net_name && $x_min < $strap_x - $strap_half && $x_max > $strap_x + $strap_half
          && $y_min > $strap_bottom && $y_max < $strap_top} {
        odb::dbSBox_create $strip_wire($net_name) $via(via7_8_544_1600_21_7_78_78) $strap_x $y STRIPE
        incr mesh_vias
      }
    }
    utl::report [format "centre strap: %s at %.3f um, %d partition pins, %d mesh vias" $net_name \
      [ord::dbu_to_microns $strap_x] [llength $pin_ys($net_name)] $mesh_vias]
    incr centre_straps
  }
}
utl::report "centre straps: $centre_straps"

# M7 straps carried up to them, and the M5 straps of the channels joined
foreach net_name {VDD VSS} {
  set top [expr {$strap_y($net_name) + $half_strap}]
  set joins {}
  foreach swire [$supply_net($net_name) getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box getTechLayer] eq $strap_layer(M7) && [$box yMax] > [dbu $part_y]} {
        lappend joins [list M7 $x [$box xMin] [$box xMax] [$box yMax]]
      } elseif {[$box getTechLayer] eq $strap_layer(M5) && [$box yMin] < $strap_y($net_name) && [$box yMax] > $strap_y($net_name)} {
        lappend joins [list M5 $x]
      }
    }
  }
  foreach join $joins {
    lassign $join layer_name x x_min x_max y_max
    if {$layer_name eq "M7"} {
      if {$y_max < $top} {
        odb::dbSBox_create $strip_wire($net_name) $strap_layer(M7) $x_min [expr {$y_max - [dbu 0.288]}] $x_max $top STRIPE
      }
      odb::dbSBox_create $strip_wire($net_name) $via(via6_7_544_288_3_2_340_80) $x $strap_y($net_name) STRIPE
    } else {
      odb::dbSBox_create $strip_wire($net_name) $via(via5_6_120_288_1_2_58_322) $x $strap_y($net_name) STRIPE
    }
  }
  utl::report "strip: $net_name strap at [ord::dbu_to_microns $strap_y($net_name)] um, [llength $joins] joins"
}

# columns clear of the north pins
# a column is a 0.12 um M5 strap; it keeps 0.144 um from the centre of an M5
# pin and 0.126 um from that of an M3 pin, one free track beyond spacing
set grid [dbu 0.048]
foreach layer_name {M3 M5} clearance {0.126 0.144} {
  set reach [expr {[dbu $clearance] / $grid + 1}]
  foreach mterm [$part_master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $strap_layer($layer_name) || [$box yMax] < [$part_master getHeight]} {
          continue
        }
        foreach x $part_x {
          set pin_x [expr {[dbu $x] + ([$box xMin] + [$box xMax]) / 2}]
          for {set index [expr {$pin_x / $grid - $reach}]} {$index <= $pin_x / $grid + $reach} {incr index} {
            if {abs($index * $grid - $pin_x) < [dbu $clearance]} {
              set closed($index) 1
            }
          }
        }
      }
    }
  }
}

# The partition's north pins stand in groups between its M5 supply pairs, and
# the gaps between groups take a column of each net where they are wide enough
set pair [expr {[dbu 0.192] / $grid}]
set places {}
set single 0
foreach x $part_x {
  set gap_first [expr {[dbu $x] / $grid + 1}]
  set gap_last [expr {([dbu $x] + [dbu $part_width]) / $grid - 1}]
  set start ""
  for {set index $gap_first} {$index <= $gap_last + 1} {incr index} {
    if {$index <= $gap_last && ![info exists closed($index)]} {
      if {$start eq ""} {
        set start $index
      }
      continue
    }
    if {$start eq ""} {
      continue
    }
    set middle [expr {($start + $index - 1) / 2}]
    if {$index - 1 - $start >= $pair} {
      lappend places [list VDD [expr {($middle - $pair / 2) * $grid}]]
      lappend places [list VSS [expr {($middle - $pair / 2 + $pair) * $grid}]]
    } else {
      lappend places [list [lindex {VDD VSS} [expr {$single % 2}]] [expr {$middle * $grid}]]
      incr single
    }
    set start ""
  }
}

set columns 0
foreach place $places {
  lassign $place net_name column
  set ys [concat $rails($net_name) [list $strap_y($net_name)]]
  set low [expr {[tcl::mathfunc::min {*}$ys] - [dbu 0.023]}]
  set high [expr {[tcl::mathfunc::max {*}$ys] + [dbu 0.023]}]
  odb::dbSBox_create $strip_wire($net_name) $strap_layer(M5) [expr {$column - [dbu 0.06]}] $low \
    [expr {$column + [dbu 0.06]}] $high STRIPE
  foreach y $rails($net_name) {
    odb::dbSBox_create $strip_wire($net_name) $via(VIA23_1_3_36_36) $column $y STRIPE
    odb::dbSBox_create $strip_wire($net_name) $strap_layer(M3) [expr {$column - [dbu 0.045]}] [expr {$y - [dbu 0.017]}] \
      [expr {$column + [dbu 0.045]}] [expr {$y + [dbu 0.017]}] STRIPE
    odb::dbSBox_create $strip_wire($net_name) $via(VIA34_1_2_58_52) $column $y STRIPE
    odb::dbSBox_create $strip_wire($net_name) $via(VIA45_1_2_58_58) $column $y STRIPE
  }
  odb::dbSBox_create $strip_wire($net_name) $via(via5_6_120_288_1_2_58_322) $column $strap_y($net_name) STRIPE
  incr columns
}
utl::report "strip: $columns supply columns over the partitions, $single of them alone in their gap"
