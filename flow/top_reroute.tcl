# every net routed again
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# The top's clock nets are held to M4 and M5, where the routing stage had
# put 6.6 of their 7.3 mm above M3 (DT9), so that the clock arrivals that
# the repair worked from stay close to those after the reroute; left free,
# 9.7 of 13.5 mm went up to M6 and M7 (E12).
set_routing_layers -signal M2-$top_layer -clock M4-M5

# The floorplan's keep-out bands along the uniform macros' south and north
# edges left their east and west edges bare, and the router ended M2 wires
# 13 nm from u_sram0's obstruction there (3 markers in E17 and in E19, at
# x = 261.36 and 278.08 um). The same 0.2 um band goes along those edges on
# M1 to M3, inside the macros' 1 um placement halo.
set band [ord::microns_to_dbu 0.2]
foreach name {u_uniform/u_sram0/u_macro u_uniform/u_sram1/u_macro} {
  set box [[$block findInst $name] getBBox]
  foreach layer_name {M1 M2 M3} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [expr {[$box xMin] - $band}] [$box yMin] [$box xMin] [$box yMax]
    odb::dbObstruction_create $block $layer [$box xMax] [$box yMin] [expr {[$box xMax] + $band}] [$box yMax]
  }
}
# The edge without pins gets the band on M4 too, where E21 left one
# spacing marker at u_sram0's west edge (x = 261.329 um).
set m4 [[[ord::get_db] getTech] findLayer M4]
foreach name {u_uniform/u_sram0/u_macro u_uniform/u_sram1/u_macro} {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set pin_x 0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    incr pin_x [[$iterm getBBox] xCenter]
    incr pin_count
  }
  if {2 * $pin_x / $pin_count > [$box xMin] + [$box xMax]} {
    odb::dbObstruction_create $block $m4 [expr {[$box xMin] - $band}] [$box yMin] [$box xMin] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m4 [$box xMax] [$box yMin] [expr {[$box xMax] + $band}] [$box yMax]
  }
}
pin_access
# The router weighs layer resistance for the worst tenth of the nets.
# Without it the top's nets across the partition row climbed the channels
# on M3 and ran along the north edge on M2 (net22025, 120 um of M3 and
# 61 um of M2, a 667 ps slew at output17750/A).
set shown_as_core [show_macros_as_core $design]
global_route -congestion_iterations 20 -allow_congestion \
  -resistance_aware -critical_nets_percentage 10 \
  -congestion_report_file $out_dir/reports/9_eco.congestion.rpt

# The reroute lengthens some nets after their repair (in S18, 8 pins over
# the slew limit at SS, worst u_exchange/ret_data[185]/D at 0.377 ns), so
# the top repairs once more on the global route's wires and routes only
# what that changes.
estimate_parasitics -global_routing
record_slack $handle rerouted
set before_second [dict create]
foreach inst [$block getInsts] {
  dict set before_second [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental -allow_congestion
# With a margin of 10% the detailed route still left 4 pins at SS up to 8%
# over the slew limit (S20), so this repair keeps 20%.
repair_design -slew_margin 20 -cap_margin 20 -max_utilization 70
repair_timing -setup -setup_margin 10 -max_utilization 70
repair_timing -hold -hold_margin 20 -max_utilization 70 -max_buffer_percent 5
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_second $name] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $before_second $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach master $shown_as_core {
  $master setType BLOCK
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
foreach master $shown_as_core {
  $master setType CORE
}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $out_dir/reports/9_eco.congestion_second.rpt
set second_added [expr {[llength [$block getInsts]] - [dict size $before_second]}]
utl::info FLW 97 "eco: $second_added cells added on the global route's wires"
puts $handle "cells added on the global route's wires $second_added"
record_slack $handle second
foreach master $shown_as_core {
  $master setType BLOCK
}
