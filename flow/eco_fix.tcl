source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl

open_database $::env(IN_DB)
read_constraints
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
file mkdir $out_dir/reports

# timing from the routed wires
# Extraction drops the router's patch shapes from the database that it
# reads (F5 wrote 1,639 of the repair stage's 109,151), so the wires are
# extracted in a session of their own and this one only reads the SPEF.
set spef $out_dir/9_fix.routed.spef
file mkdir $out_dir/logs
exec env IN_DB=$::env(IN_DB) SPEF_OUT=$spef openroad -no_init -exit \
  [file dirname [info script]]/extract.tcl >& $out_dir/logs/9_fix.extract.log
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

# Clock tree cells, registers and clock gates keep their flavour, so that
# the tree's arrivals stay as built.
proc swap_to_slvt {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base]} {
    return 0
  }
  set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$faster eq "NULL"} {
    return 0
  }
  $inst swapMaster $faster
  return 1
}
proc pin_inst {pin} {
  return [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
}

# The swaps are made on the database directly. The resizer's own swaps
# (repair_timing -sequence vt_swap) crashed in the global router's database
# callback (F2), and inside an incremental global route they removed the
# detailed wires of the nets that they touched (F4: 65 nets without wires).
set swaps {}
for {set round 1} {$round <= 3 && [misses] > 0} {incr round} {
  set swapped 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_cells -quiet -of_objects $pin] eq ""} {
        continue
      }
      set inst [pin_inst $pin]
      if {$inst ne "NULL" && [swap_to_slvt $inst]} {
        lappend swaps $inst
        incr swapped
      }
    }
  }
  set drivers 0
  foreach pin [limit_pins] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set inst [pin_inst $driver]
      if {$inst ne "NULL" && [swap_to_slvt $inst]} {
        lappend swaps $inst
        incr drivers
      }
    }
  }
  puts $handle "round $round: $swapped cells on failing paths and $drivers drivers of pins over a limit swapped to SLVT"
  record_state $handle "round $round"
  if {$swapped + $drivers == 0} {
    break
  }
}

# a swap on a path that now misses hold goes back
set restored 0
if {[sta::endpoint_violation_count min] > 0} {
  set hold_insts {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_cells -quiet -of_objects $pin] ne ""} {
        lappend hold_insts [pin_inst $pin]
      }
    }
  }
  foreach inst $swaps {
    if {$inst in $hold_insts} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $masters [$inst getName]]]
      incr restored
    }
  }
  puts $handle "swaps restored on paths that miss hold $restored"
  record_state $handle restored
}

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
