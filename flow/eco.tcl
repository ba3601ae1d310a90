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

set eco_report $out_dir/reports/9_eco.timing.txt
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

# slew and load first, then setup and hold, each with the margins of the
# clock tree stage; new nets carry no extracted wire, so the repair sees them
# a little fast
# the partition views set no transition limit on their inputs, so a wire
# length limit is what puts repeaters on the top's broadcast nets to the four
# partitions (hold_load[0] ran 645 um with a 2 ns slew at its far end)
repair_design -max_wire_length 200 -max_utilization 70
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 10 -max_utilization 70 -max_buffer_percent 20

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

# the clock wires stay, but for leaves whose sinks were resized or moved
set added 0
set resized 0
set clock_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name]} {
    incr added
    continue
  }
  lassign [dict get $routed $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {$location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      dict set clock_nets [$net getName] 1
    }
  }
}
set removed [expr {[dict size $routed] + $added - [llength [$block getInsts]]}]
utl::info FLW 80 "eco: $added cells added, $resized resized, $removed removed"
puts $handle "cells added $added, resized $resized, removed $removed"
record_slack $handle repaired

# every signal net is routed again: on the top, an incremental global route
# of the 9,755 repaired nets ran over 20 minutes, and the detailed router,
# keeping the other wires, took 12 minutes at four threads for a tenth of its
# first pass; the clock tree keeps its wires, so the repair's hold figures stand
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getSigType] ne "CLOCK" || [dict exists $clock_nets [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
utl::info FLW 82 "eco: [dict size $clock_nets] clock nets and [expr {$unrouted - [dict size $clock_nets]}] signal nets to route again"
set top_layer [expr {$design eq "khiva_part" ? "M6" : "M7"}]
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-$top_layer 0.1
pin_access
global_route -congestion_iterations 20 -allow_congestion -verbose \
  -congestion_report_file $out_dir/reports/9_eco.congestion.rpt

set_routing_layers -signal M2-$top_layer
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
