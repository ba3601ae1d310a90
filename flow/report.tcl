proc utilization_pct {} {
  set block [ord::get_db_block]
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
}

proc report_stage {stage} {
  global out_dir design
  file mkdir $out_dir/reports $out_dir/images
  set placed [expr {![string match *floorplan* $stage]}]
  if {$placed} {
    estimate_parasitics -placement
  }

  # timing
  set timing $out_dir/reports/$stage.timing.txt
  report_tns -digits 1 > $timing
  report_worst_slack -max -digits 1 >> $timing
  report_worst_slack -min -digits 1 >> $timing
  report_checks -path_delay max -corner ss -group_path_count 5 -format end >> $timing
  report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1 >> $timing
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

  # area
  set utilization [format %.1f [utilization_pct]]
  set area $out_dir/reports/$stage.area.txt
  report_design_area > $area
  set cells [llength [[ord::get_db_block] getInsts]]
  set slvt 0
  set logic 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] && ![string match TAPCELL* $master]} {
      incr logic
      if {$vt eq "SL"} {
        incr slvt
      }
    }
  }
  set slvt_pct [expr {$logic > 0 ? 100.0 * $slvt / $logic : 0.0}]
  set handle [open $area a]
  puts $handle "instances $cells"
  puts $handle "utilization $utilization%"
  puts $handle [format "slvt %d of %d standard cells (%.1f%%)" $slvt $logic $slvt_pct]
  close $handle

  set line [format "%-12s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps  util %5s%%  instances %d  slvt %.1f%%" \
    $stage $setup $tns $hold $utilization $cells $slvt_pct]
  utl::report $line
  set handle [open $out_dir/summary.txt a]
  puts $handle $line
  close $handle

  report_units $stage

  set hidden {}
  foreach control {Nets/Power Nets/Ground} {
    lappend hidden -display_option [list $control false]
  }
  if {[catch {save_image -resolution 0.1 {*}$hidden $out_dir/images/$stage.png} message]} {
    utl::warn FLW 20 "no layout picture: $message"
  }
}

# cells and area by unit, the first level of the instance path
proc report_units {stage} {
  global out_dir
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  array set count {}
  array set area {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set name [$inst getName]
    set slash [string first / $name]
    set unit [expr {$slash > 0 ? [string range $name 0 [expr {$slash - 1}]] : "(level)"}]
    if {![info exists count($unit)]} {
      set count($unit) 0
      set area($unit) 0.0
    }
    incr count($unit)
    set area($unit) [expr {$area($unit) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set handle [open $out_dir/reports/$stage.units.txt w]
  puts $handle [format "%-24s %8s %10s" unit cells area_um2]
  set total 0
  foreach unit [lsort [array names count]] {
    puts $handle [format "%-24s %8d %10.1f" $unit $count($unit) $area($unit)]
    incr total $count($unit)
  }
  puts $handle [format "%-24s %8d" total $total]
  close $handle
}
