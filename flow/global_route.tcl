source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl

open_database $::env(IN_DB)
read_constraints

# the partition routes to M6, the top to M7 and over the partitions on M7 only
set top_layer [expr {$design eq "khiva_part" ? "M6" : "M7"}]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
file mkdir $out_dir/reports $out_dir/images

# global route
# the tree's non-default rules come off first: under congestion the router
# drops them one net at a time and starts its rounds again each time
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
# capacity held back for detailed routing: most on M2 and M3, where the pins
# are reached, less above; G3 with 0.25 on every layer ended with 2,823
# overflow, none of it over 3 tracks a cell
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-$top_layer 0.1
pin_access

# the partitions shown to the router as core cells
# The installed global router leaves every layer over an instance of class
# BLOCK unused, whatever its obstructions, so the load-return outputs went up
# the channels instead of crossing the partitions on M7 (GT7). The class goes
# back to BLOCK before anything else reads it. In the partition the same
# change cleared the overflow but cost 31.9 ps of setup at global route (X5),
# so the register files stay as they are there.
set shown_as_core {}
if {$design eq "khiva_oc"} {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "BLOCK"} {
        $master setType CORE
        lappend shown_as_core $master
      }
    }
  }
}

utl::teeStringBegin
global_route -congestion_iterations 20 -allow_congestion -verbose \
  -congestion_report_file $out_dir/reports/8_grt.congestion.rpt
set route_log [utl::teeStringEnd]
foreach master $shown_as_core {
  $master setType BLOCK
}

# overflow per layer, from the router's final congestion table
set handle [open $out_dir/reports/8_grt.overflow.txt w]
set overflow -1
set table 0
foreach line [split $route_log "\n"] {
  if {[string match "*Final congestion report*" $line]} {
    set table 1
  }
  if {$table} {
    puts $handle $line
    if {[regexp {^Total\s.*\D(\d+)\s*$} $line -> total]} {
      set overflow $total
      break
    }
  }
}
close $handle
if {$overflow < 0} {
  utl::error FLW 40 "no congestion table in the global route log"
}
utl::info FLW 41 "global route overflow $overflow"

# congestion picture and map
if {[catch {
  save_image -resolution 0.1 \
    -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {{Nets/Signal} false} \
    $out_dir/images/8_grt.congestion.png
  gui::dump_heatmap Routing $out_dir/reports/8_grt.congestion.csv
} message]} {
  utl::warn FLW 42 "no congestion picture: $message"
}

# the kit has no antenna rules and no diode cell, so the check normally
# finds nothing and repair runs only if it does
set antennas [check_antennas -report_file $out_dir/reports/8_grt.antenna.txt]
if {$antennas > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement -verbose
  set antennas [check_antennas -report_file $out_dir/reports/8_grt.antenna.txt]
}

# timing from global route parasitics
estimate_parasitics -global_routing
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
utl::info FLW 43 [format "global route setup %.1f ps, hold %.1f ps" $setup $hold]

# no repair here: in G5 the setup repair on global route parasitics had not
# finished its first pass after 17 minutes, so what is left goes to the
# routed database

set timing_report $out_dir/reports/8_grt.corners.txt
set handle [open $timing_report w]
foreach corner {ss ff} {
  puts $handle [format "%s setup %.1f ps  hold %.1f ps" $corner \
    [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
}
puts $handle "overflow $overflow"
puts $handle "antenna violations $antennas"
close $handle
report_checks -path_delay max -scenes ss -group_path_count 10 -format end >> $timing_report
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min -scenes ff -group_path_count 5 -format end >> $timing_report

# detailed routing starts only from a global route with at most a few
# dozen single-track overflows, which the detailed router clears
if {$overflow > 50} {
  write_db $out_dir/8_grt.failed.odb
  utl::error FLW 45 [format "global route not ready for detailed routing: overflow %d, setup %.1f ps" $overflow $setup]
}

write_stage 8_grt
report_stage 8_grt
