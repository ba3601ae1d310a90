source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl

open_database $::env(IN_DB)
read_constraints
set block [ord::get_db_block]

# the tree builder puts macro clock pins on a separate macro tree that it
# clocks well ahead of the registers, so the register file clock pins are
# taken off the net here and driven after the tree by a buffer per bank and
# port, tapped from the register tree at a set lead
set macro_groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bank [lindex [split [$inst getName] /] 0]
    foreach name {wclk rclk} {
      set iterm [$inst findITerm $name]
      dict lappend macro_groups "$bank $name" $iterm
      $iterm disconnect
    }
  }
}

# clock wires on M5, not the platform's mean of 51 ohm/um
set_wire_rc -clock -layer M5

# SLVT tree buffers: the LVT tree gave 395.9 ps of mean register insertion
# (G9), which the top's tree must match at every partition clock pin
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable -repair_clock_nets

set_placement_padding -global -left 0 -right 0
legalize
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# mean register clock arrival at the slow corner
set sum 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
}
set register_arrival [expr {$sum / $count}]
utl::info FLW 30 [format "mean register clock arrival %.1f ps over %d registers" $register_arrival $count]

# candidate tap nets: every clock buffer output on the ungated tree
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

proc tap_candidates {block} {
  set taps {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![ungated $inst]} {
      continue
    }
    set output [$inst findITerm Y]
    set pin [get_pins [$inst getName]/Y]
    lassign [$inst getLocation] x y
    lappend taps [list [$output getNet] [get_property $pin arrival_max_rise] $x $y]
  }
  return $taps
}

# the register file clocks run ahead of the registers: the read clock by 50 ps,
# because rdata_out starts the longest paths into the crossbar, the write
# clock by 15 ps, because the write mask arrives late from the wr_select
# port; both leads also take most of the macros' 50 ps hold off the repair
set lead(rclk) 50.0
set lead(wclk) 15.0
set rail_offset(rclk) -1
set rail_offset(wclk) 1
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set taps [tap_candidates $block]
set index 0
set banks [lsort -unique [lmap key [dict keys $macro_groups] {lindex $key 0}]]
foreach bank $banks {
  foreach name {rclk wclk} {
    set pins [dict get $macro_groups "$bank $name"]
    set target [expr {$register_arrival - $lead($name)}]
    set x 0
    set y 0
    foreach iterm $pins {
      set box [$iterm getBBox]
      incr x [$box xCenter]
      incr y [$box yCenter]
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    # the read clock's buffer goes four rows below its pins' centre and the
    # write clock's four rows above, because side by side in two rows the
    # pair shares one ground rail point and its drop
    set y [expr {$y + $rail_offset($name) * [ord::microns_to_dbu 1.08]}]

    set buffer [odb::dbInst_create $block $buffer_master clkbuf_regfile_$index]
    set net [odb::dbNet_create $block clknet_regfile_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    global_connect

    # first guess: 20 ps through the buffer and 0.1 ps per um of wire; then
    # correct once by the measured arrival
    set offset 20.0
    for {set pass 0} {$pass < 3} {incr pass} {
      set best {}
      set best_cost 0
      foreach tap $taps {
        lassign $tap tap_net arrival tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
        set cost [expr {abs($arrival + $offset + 0.1 * $distance - $target) + 0.05 * $distance}]
        if {$best eq "" || $cost < $best_cost} {
          set best $tap_net
          set best_cost $cost
          set best_delay [expr {$offset + 0.1 * $distance}]
          set best_arrival $arrival
        }
      }
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $best
      estimate_parasitics -placement
      set first [lindex $pins 0]
      set measured [get_property [get_pins [[$first getInst] getName]/[[$first getMTerm] getName]] arrival_max_rise]
      utl::info FLW 31 [format "%s %s on %s: %.1f ps, target %.1f ps" $bank $name [$best getName] $measured $target]
      if {abs($measured - $target) < 8.0} {
        break
      }
      set offset [expr {$offset + ($measured - $best_arrival - $best_delay)}]
    }
    incr index
  }
}

# every register file clock pin must be back on a net
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name {wclk rclk} {
      if {[[$inst findITerm $name] getNet] eq "NULL"} {
        utl::error FLW 32 "[$inst getName]/$name has no clock after the register file taps"
      }
    }
  }
}

set_placement_padding -global -left 0 -right 0
legalize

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
set handle [open $clock_report a]
puts $handle "hold violations before repair: [sta::endpoint_violation_count min]"
puts $handle "setup violations before repair: [sta::endpoint_violation_count max]"
close $handle
report_checks -path_delay min -scenes ff -group_path_count 20 -format end >> $clock_report
report_checks -path_delay max -scenes ss -group_path_count 20 -format end >> $clock_report

# setup at the slow corner and hold at the fast one, with both loaded
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 10 -max_utilization 70 -max_buffer_percent 20
legalize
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
