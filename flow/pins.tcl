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

# spreads pins evenly over [x0, x1] of the north or south edge, alternating
# over the given vertical layers
proc place_edge_pins {names x0 x1 edge layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set y [expr {$edge eq "north" ? [ord::dbu_to_microns [$die yMax]] : [ord::dbu_to_microns [$die yMin]]}]
  set count [llength $names]
  set step [expr {($x1 - $x0) / double($count)}]
  set placed {}
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set x [snap_to_track [expr {$x0 + ($index + 0.5) * $step}] $layer]
    set width [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list $width 0.2] -force_to_die_boundary
    lappend placed [list $name $x]
    incr index
  }
  return $placed
}
