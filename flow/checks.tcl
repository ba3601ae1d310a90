# checks that stop the flow after global placement

proc check_constraints {failures_var} {
  upvar $failures_var failures
  foreach line $::sdc_unmatched {
    lappend failures "constraint matches nothing: $line"
  }
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} {
    foreach line [lrange [split $log "\n"] 0 20] {
      lappend failures "check_setup: $line"
    }
  }

  # check_setup passes an output port that has no output delay, so each
  # output needs a timed path of its own
  set open {}
  foreach port [all_outputs] {
    if {[llength [find_timing_paths -to $port -path_delay max]] == 0} {
      lappend open [get_full_name $port]
    }
  }
  if {[llength $open] > 0} {
    lappend failures "[llength $open] output ports without a timed path: [lrange $open 0 9]"
  }
}

proc check_macros {failures_var} {
  upvar $failures_var failures
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "macro $name overlaps $other_name"
      }
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend failures "macro $name is turned ([$inst getOrient])"
    }
    lappend boxes [list $name $box]
  }
  if {[llength $boxes] == 0} {
    lappend failures "no macro found"
  }

}

proc check_supplies {failures_var} {
  upvar $failures_var failures
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
          if {$open < 20} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
          }
          incr open
        }
      }
    }
  }
  if {$open > 20} {
    lappend failures "[expr {$open - 20}] more supply pins unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      lappend failures "power grid $net: $message"
    }
  }
}

proc run_checks {report} {
  set failures {}
  check_constraints failures
  check_macros failures
  check_supplies failures
  set handle [open $report w]
  foreach failure $failures {
    puts $handle "FAIL $failure"
  }
  if {[llength $failures] == 0} {
    puts $handle "PASS constraints, macros, supplies"
  }
  close $handle
  if {[llength $failures] > 0} {
    foreach failure $failures {
      utl::warn FLW 31 $failure
    }
    utl::error FLW 30 "[llength $failures] placement check failures, see $report"
  }
}
