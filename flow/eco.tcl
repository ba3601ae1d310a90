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

# cells as routed, to find what the repair adds, resizes or moves
set routed [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

global_route -start_incremental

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

# nets whose pins were added, resized, moved or removed lose their wires and
# are routed again
set touched [dict create]
set added 0
set changed 0
set removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name]} {
    lassign [dict get $routed $name] master location orient
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
      continue
    }
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name entry} $routed {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    foreach net_name [lindex $entry 3] {
      dict set touched $net_name 1
    }
  }
}
set rerouted 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 80 "eco: $added cells added, $changed resized or moved, $removed removed, $rerouted nets to route again"
puts $handle "cells added $added, resized or moved $changed, removed $removed; nets routed again $rerouted"
record_slack $handle repaired

# ten congestion rounds at most: with the default fifty, the incremental
# route of the top's repaired nets took half an hour
global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose

set top_layer [expr {$design eq "khiva_part" ? "M6" : "M7"}]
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
