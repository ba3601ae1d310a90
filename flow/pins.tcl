# pin placement helpers

proc bus_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  for {set i 0} {[$block findBTerm "$name\[$i\]"] ne "NULL"} {incr i} {
    lappend bits "$name\[$i\]"
  }
  if {[llength $bits] == 0} {
    utl::error FLW 10 "no port named $name"
  }
  return $bits
}

# bits of one of parts equal slices of a bus
proc bus_slice {name part parts} {
  set bits [bus_bits $name]
  set width [expr {[llength $bits] / $parts}]
  return [lrange $bits [expr {$part * $width}] [expr {($part + 1) * $width - 1}]]
}

proc snap_to_track {x layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set pitch [ord::dbu_to_microns [$layer getPitch]]
  set offset [expr {$pitch / 4.0}]
  return [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
}

# x ranges of a layer's supply straps that end within 2 um of the given
# edge, widened by one track on each side; the straps stop short of the edge
# but still close the track above the pin
proc strap_spans {layer_name y} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set pitch [ord::dbu_to_microns [$layer getPitch]]
  set reach [ord::microns_to_dbu 2.0]
  set y [ord::microns_to_dbu $y]
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer || [$box yMin] > $y + $reach || [$box yMax] < $y - $reach} {
          continue
        }
        lappend spans [list [expr {[ord::dbu_to_microns [$box xMin]] - $pitch}] \
          [expr {[ord::dbu_to_microns [$box xMax]] + $pitch}]]
      }
    }
  }
  return $spans
}

# spreads pins over [x0, x1] of the north or south edge, alternating over the
# given vertical layers
# Each layer's pins are spread evenly over that layer's free tracks, those
# that no supply strap of the layer closes, so the order stays and a stretch
# beside a strap gets fewer pins. Under a strap a pin's track was closed, and
# the router left it sideways along the edge (G17); moved just past the
# strap, the pins crowded its routing cell (G19).
proc place_edge_pins {names x0 x1 edge layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set y [expr {$edge eq "north" ? [ord::dbu_to_microns [$die yMax]] : [ord::dbu_to_microns [$die yMin]]}]
  foreach layer $layers {
    set pitch [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getPitch]]
    set spans [strap_spans $layer $y]
    set tracks($layer) {}
    set first [snap_to_track $x0 $layer]
    for {set track 0} {$first + $track * $pitch <= $x1} {incr track} {
      set x [expr {$first + $track * $pitch}]
      if {$x < $x0} {
        continue
      }
      set free 1
      foreach span $spans {
        if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
          set free 0
        }
      }
      if {$free} {
        lappend tracks($layer) $x
      }
    }
    set names_on($layer) {}
  }
  set total [llength $names]
  set index 0
  foreach name $names {
    lappend names_on([lindex $layers [expr {$index % [llength $layers]}]]) [list $name $index]
    incr index
  }

  set placed {}
  foreach layer $layers {
    set count [llength $names_on($layer)]
    set free [llength $tracks($layer)]
    if {$count > $free} {
      utl::error FLW 13 "$count pins on $layer over $free free tracks between $x0 and $x1 um"
    }
    set width [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
    foreach entry $names_on($layer) {
      lassign $entry name index
      set x [lindex $tracks($layer) [expr {int(($index + 0.5) * $free / $total)}]]
      place_pin -pin_name $name -layer $layer -location [list $x $y] \
        -pin_size [list $width 0.2] -force_to_die_boundary
      lappend placed [list $name $x]
    }
  }
  return [lsort -real -index 1 $placed]
}
