source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl

open_database $::env(IN_DB)
read_constraints
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
file mkdir $out_dir/reports

# timing from the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $out_dir/9_eco.routed.spef
write_spef $spef
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}

set eco_report $out_dir/reports/9_eco.repair.txt
set handle [open $eco_report w]
proc record_slack {handle label} {
  foreach corner {ss ff} {
    puts $handle [format "%-8s %s setup %.1f ps  hold %.1f ps" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
  }
  puts $handle [format "%-8s setup tns %.1f ps" $label [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  flush $handle
}
record_slack $handle routed

# cells as routed, to count what the repair adds, resizes or removes
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# slew and load first, then setup and hold
# the margins cover what routing every net again costs: in E2c the repair
# estimated +1.3 ps setup and +9.0 ps hold, and the rerouted partition gave
# -48.4 and +0.4 ps, with 20 pins over the slew limit at sign-off. The
# partition views set no transition limit on their inputs, so a wire length
# limit is what puts repeaters on the top's broadcast nets to the four
# partitions (hold_load[0] ran 645 um with a 2 ns slew at its far end).
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 200 -max_utilization 70
repair_timing -setup -setup_margin 50 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 15 -max_utilization 70 -max_buffer_percent 20

# only new and resized cells move in legalisation
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# cells added and resized, for the record
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name]} {
    incr added
  } elseif {[lindex [dict get $routed $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[dict size $routed] + $added - [llength [$block getInsts]]}]
utl::info FLW 80 "eco: $added cells added, $resized resized, $removed removed"
puts $handle "cells added $added, resized $resized, removed $removed"
record_slack $handle repaired

# every wire goes, and the design is routed again as in the routing stages
# The router keeps no wire that lies off its new guides: with the repaired
# nets alone unrouted and a full global route, the detailed route's first
# pass reached 1,175,435 markers at half way (E2b), and the incremental
# global route of those 1,093 nets was still in its rounds after 15 minutes
# (E2a). The partition routed from scratch in 43 minutes with no marker (D3).
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set top_layer [expr {$design eq "khiva_part" ? "M6" : "M7"}]
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-$top_layer 0.1
set_routing_layers -signal M2-$top_layer
pin_access
# The router weighs layer resistance for the worst tenth of the nets. Without
# it the top's nets across the partition row climbed the channels on M3 and
# ran along the north edge on M2 (net22025, 120 um of M3 and 61 um of M2, a
# 667 ps slew at output17750/A). On the repaired top the global route
# estimate went from -150.4 to -7.5 ps setup at SS and from -44.9 to +3.2 ps
# hold at FF; on the partition it changed little (-54.5 and -55.5 ps).
global_route -congestion_iterations 20 -allow_congestion \
  -resistance_aware -critical_nets_percentage 10 \
  -congestion_report_file $out_dir/reports/9_eco.congestion.rpt

detailed_route -droute_end_iter 16 -verbose 1 \
  -output_drc $out_dir/reports/9_eco.drc.rpt

set markers 0
if {[file exists $out_dir/reports/9_eco.drc.rpt]} {
  set drc [open $out_dir/reports/9_eco.drc.rpt]
  foreach line [split [read $drc] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $drc
}
puts $handle "router markers $markers"
close $handle
utl::info FLW 81 "eco: $markers router markers after routing again"

file delete $spef
write_stage 9_eco
report_stage 9_eco
