source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl

open_database $::env(IN_DB)
read_constraints
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
file mkdir $out_dir/reports

# timing from the routed wires, as in the repair stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $out_dir/9_fix.routed.spef
write_spef $spef
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
read_sdc $::env(SDC_FILE)

set fix_report $out_dir/reports/9_fix.repair.txt
set handle [open $fix_report w]
proc record_state {handle label} {
  puts $handle [format "%-8s ss setup %.1f ps  ff hold %.1f ps  setup tns %.1f ps" $label \
    [sta::worst_slack -scene ss -max] [sta::worst_slack -scene ff -min] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $handle [format "%-8s slew %d  capacitance %d  setup endpoints %d  hold endpoints %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  flush $handle
}
record_state $handle routed

# Fanout is left to sign-off, because this STA's fanout count crashes
# (CheckFanouts). Hold misses count, but this stage adds no hold buffer,
# since a new cell needs new wires.
proc misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]}]
}
if {[misses] == 0} {
  puts $handle "nothing to repair, the routed database is kept"
  close $handle
  file delete $spef
  utl::info FLW 110 "eco fix: nothing to repair"
  write_stage 9_fix
  report_stage 9_fix
  exit
}

# The repair stage routes every net again, and the detailed route moved the
# top's setup by about 28 ps and one net past the slew limit after its
# repair on global route estimates (E23, S24). Routing only the changed nets
# among kept wires ran out of memory (E3b, E3c, and F1 on E22, 14.5 GB at
# four threads early in the first pass), so
# this stage only swaps cells between threshold voltage flavours, whose
# outlines and pins are the same in the kit's LEFs, and no wire changes.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc flavour_base {name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $name {} base
  return $base
}

# drivers of the pins over their slew or load limit go to SLVT
proc limit_pins {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] eq ""} {
      utl::error FLW 113 "eco fix: no pin or port $name in the limit report line: $line"
    }
    if {$pin ne "" && $pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}
proc swap_to_slvt {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} {
    return 0
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

# The global router follows every cell swap from its database callbacks,
# and without an incremental session open it crashed there (F2 on E22 and
# E23). The top's partitions count as core cells while the router is set
# up, as in the routing stages.
set top_layer [expr {$design eq "khiva_part" ? "M6" : "M7"}]
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-$top_layer 0.1
set shown_as_core {}
if {$design eq "khiva_oc"} {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "BLOCK"} {
        lappend shown_as_core $master
      }
    }
  }
}
foreach master $shown_as_core {
  $master setType CORE
}
global_route -start_incremental -allow_congestion
foreach master $shown_as_core {
  $master setType BLOCK
}

for {set round 1} {$round <= 3 && [misses] > 0} {incr round} {
  repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence vt_swap -skip_last_gasp
  set swapped 0
  foreach pin [limit_pins] {
    set net [get_nets -quiet -of_objects $pin]
    set driver_inst ""
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver_inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
    }
    if {$driver_inst ne "" && $driver_inst ne "NULL" && [swap_to_slvt $driver_inst]} {
      incr swapped
    }
  }
  puts $handle "round $round: $swapped drivers of pins over a limit swapped to SLVT"
  # every wire is as extracted, so the swapped cells' nets are read again
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  record_state $handle "round $round"
}

# The incremental session is left open: closing it routes the swapped
# cells' nets again globally and removes their detailed wires (F4, where
# 65 nets were left without wires).

# swaps only between flavours of one cell
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    utl::error FLW 114 "eco fix: cell $name was added"
  }
  set before [dict get $masters $name]
  set after [[$inst getMaster] getName]
  if {$before ne $after} {
    if {[flavour_base $before] ne [flavour_base $after]} {
      utl::error FLW 115 "eco fix: $name changed from $before to $after, which is not a flavour swap"
    }
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  utl::error FLW 116 "eco fix: the cell count changed"
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    utl::error FLW 117 "eco fix: net [$net getName] has lost its wires"
  }
}
puts $handle "cells swapped to another flavour $changed"
close $handle
utl::info FLW 111 "eco fix: $changed cells swapped to another flavour, no wire changed"

file delete $spef
write_stage 9_fix
report_stage 9_fix
