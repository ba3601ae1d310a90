source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl

open_database $::env(IN_DB)
read_constraints
set block [ord::get_db_block]

# the tree builder puts macro clock pins on a separate macro tree that it
# clocks well ahead of the registers, so the register file clock pins are
# taken off the net here and hung on the nearest leaf of the register tree
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name {wclk rclk} {
      set iterm [$inst findITerm $name]
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}

# clock wires on M5, not the platform's mean of 51 ohm/um
set_wire_rc -clock -layer M5

repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# leaf buffers that drive flops on the ungated tree: a leaf behind a clock
# gate would gate the register file clock as well, and a leaf that drives
# the clock gates lies about 300 ps ahead of the flops
proc ungated {inst} {
  while {1} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return 1
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![ungated $inst]} {
    continue
  }
  set flops 0
  set gates 0
  foreach sink [[[$inst findITerm Y] getNet] getITerms] {
    if {![$sink isInputSignal] || [[$sink getMTerm] getName] ne "CLK"} {
      continue
    }
    if {[string match ICG* [[[$sink getInst] getMaster] getName]]} {
      incr gates
    } else {
      incr flops
    }
  }
  if {$flops > 0 && $gates == 0} {
    lappend leaves $inst
  }
}
utl::info FLW 30 "[llength $leaves] ungated leaf buffers on the register tree"

foreach iterm $macro_clock_pins {
  set box [$iterm getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set best {}
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set net [[$best findITerm Y] getNet]
  $iterm connect $net
  utl::info FLW 31 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

set_placement_padding -global -left 0 -right 0
detailed_placement

# port budgets count from the mean register clock arrival once the tree exists
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# clock tree figures
file mkdir $out_dir/reports
set clock_report $out_dir/reports/7_cts.clock.txt
report_clock_latency -digits 1 > $clock_report
report_clock_skew -setup -digits 1 >> $clock_report
report_clock_skew -hold -digits 1 >> $clock_report
report_worst_slack -max -digits 1 >> $clock_report
report_worst_slack -min -digits 1 >> $clock_report

# setup at the slow corner and hold at the fast one, with both loaded
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 10 -max_utilization 70 -max_buffer_percent 20
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set timing_report $out_dir/reports/7_cts.corners.txt
set handle [open $timing_report w]
foreach corner {ss ff} {
  puts $handle [format "%s setup %.1f ps  hold %.1f ps" $corner \
    [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
}
close $handle
report_clock_latency -digits 1 >> $timing_report
report_clock_skew -setup -digits 1 >> $timing_report
report_clock_skew -hold -digits 1 >> $timing_report
report_checks -path_delay min -scenes ff -group_path_count 5 -format end >> $timing_report

write_stage 7_cts
report_stage 7_cts
