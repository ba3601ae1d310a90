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
# The repair estimates the nets that it changes from their placement. With
# no estimate source set it gave them no wire at all (EST-0027 in E13 and
# E14), so the hold repair at the top saw its buffers on zero-length nets and
# inserted 6,054 of them. Clock wires are estimated on M5, as in the tree
# stages. The extracted values are read over the estimates.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
# The budgets count from the mean clock arrival, which is taken when the SDC
# is read. Read before the extracted wires, it put every input path of the
# partition about 20 ps better than sign-off (E18: +17.6 against -1.8 ps at
# SS, S19), so the SDC is read again.
read_sdc $::env(SDC_FILE)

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

# incremental global route around the repair
# At the partition every net keeps the guide of the routing stage, and only
# the nets that the repair changes get new ones. A full global route after
# the repair gave every net a new guide, and the detailed route moved wires
# that the repair had timed: on E13 net6682 went from 76 to 207 um and over
# the slew limit. The top routes globally again after its repair, because
# among its kept guides the detailed route did not converge (E16: 3,580
# violations after its seventh pass, where a full global route had left 3
# markers in E14). The layer reserve is that of the routing stages.
if {![grt::have_routes]} {
  utl::error FLW 93 "no global route in $::env(IN_DB)"
}
set keep_guides [expr {$design eq "khiva_part"}]
set top_layer [expr {$design eq "khiva_part" ? "M6" : "M7"}]
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-$top_layer 0.1
# the top's macros count as core cells while the router is set up, as in
# the global route stage, so that the load-return outputs keep their M7
# crossing
proc show_macros_as_core {design} {
  set shown {}
  if {$design eq "khiva_oc"} {
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] eq "BLOCK"} {
          $master setType CORE
          lappend shown $master
        }
      }
    }
  }
  return $shown
}

# select trees
# Slew repair at placement also strings the crossbar's decoded selects on
# chains of repeaters across the crossbar band. In S17 the worst setup path
# ran from xchg_ret_source[2] through three BUFx16f of about 27 loads each,
# 254 ps at SS. A chain of repeaters whose root is within the setup margin,
# or whose loads see over 250 ps of slew on the routed wires, goes, and its
# loads get a buffer for each group of at most 24, at the group's centre,
# driven from the root. Nets that spread over more than 200 um (the top's
# broadcasts) keep their chains, and chains to macro pins are the write mask
# trees' below. A single repeater counts as a chain: in S27 three decoded
# selects of 128 loads each, behind one repeater and over 450 ps on D6c's
# wires, were left to the slew repair, whose buffers on estimated wires
# drove about 50 loads each over 56 um and 0.35 ns at SS after routing.
proc is_repeater {inst} {
  return [expr {[regexp {^BUFx} [[$inst getMaster] getName]]
    && [regexp {^(load_slew|wire)[0-9]+$} [lindex [split [$inst getName] /] end]]}]
}
proc split_group {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs [lsort -integer [lmap pin $pins {lindex $pin 1}]]
  set ys [lsort -integer [lmap pin $pins {lindex $pin 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set pins [lsort -integer -index $index $pins]
  set half [expr {[llength $pins] / 2}]
  return [concat [split_group [lrange $pins 0 [expr {$half - 1}]] $size] \
    [split_group [lrange $pins $half end] $size]]
}

# pins by name one at a time, because a list of names with escaped bus
# brackets matched no pin (STA-0363 on E19, where every early port register
# group went without its buffer)
proc pins_by_name {names} {
  set pins {}
  foreach name $names {
    lappend pins [get_pins $name]
  }
  return $pins
}

set select_roots {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [is_repeater [$driver getInst]]} {
    continue
  }
  set chain {}
  set sinks {}
  set depth 0
  set to_port 0
  set to_macro 0
  set worst_slew 0.0
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    lassign $current current level
    if {[llength [$current getBTerms]]} {
      set to_port 1
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend chain [$inst getName]
        set depth [expr {max($depth, $level + 1)}]
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$level + 1}]]
      } else {
        lassign [$iterm getAvgXY] found x y
        set sink_name "[$inst getName]/[[$iterm getMTerm] getName]"
        lappend sinks [list $sink_name $x $y]
        if {[[$inst getMaster] isBlock]} {
          set to_macro 1
        }
        set slew [get_property [get_pins $sink_name] slew_max]
        if {$slew ne "" && $slew ne "INF" && $slew > $worst_slew} {
          set worst_slew $slew
        }
      }
    }
  }
  if {$depth < 1 || [llength $sinks] < 24 || $to_port || $to_macro} {
    continue
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] > [ord::microns_to_dbu 200]} {
    continue
  }
  set slack [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slack_max]
  if {($slack eq "" || $slack eq "INF" || $slack >= 50.0) && $worst_slew <= 250.0} {
    continue
  }
  lappend select_roots [list [[$driver getInst] getName]/[[$driver getMTerm] getName] $chain $sinks $slack $worst_slew]
}

# The chains go before the incremental route starts: removing a branching
# chain in that mode stopped with GRT-0703 on the partition. The nets that
# they leave change again below, so they get new guides.
set select_removed 0
foreach root $select_roots {
  remove_buffers {*}[lindex $root 1]
  incr select_removed [llength [lindex $root 1]]
}

# hold chains ahead of clock gate enables
# A clock gate's enable is timed against the gate's own clock, which arrives
# about 180 ps before the port registers' mean in the partition. The tree
# stage put two hold buffers between each wb_valid port and its input buffer,
# for the valid register on the other branch, so the enable paid for them
# too: FL9 read -47.9 ps from wb_valid[1] to u_part0's result gate, 101 ps of
# it in those buffers. A chain of hold buffers right behind an input port
# whose loads reach a clock gate's enable within three buffers goes, and the
# hold repair below delays only the branches that need it.
proc is_hold_buffer {inst} {
  return [expr {[regexp {^BUFx} [[$inst getMaster] getName]]
    && [regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]}]
}
proc reaches_gate_enable {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "ENA"} {
      return 1
    }
    if {$depth > 0 && [regexp {^BUFx} [$master getName]]
        && [reaches_gate_enable [[[$iterm getInst] findITerm Y] getNet] [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}
set hold_chains {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set chain {}
  set current $net
  while {[llength [$current getITerms]] == 1} {
    set inst [[lindex [$current getITerms] 0] getInst]
    if {![is_hold_buffer $inst]} {
      break
    }
    lappend chain [$inst getName]
    set current [[$inst findITerm Y] getNet]
  }
  if {[llength $chain] && [reaches_gate_enable $current 3]
      && [llength [get_cells $chain]] == [llength $chain]} {
    lappend hold_chains [list $net $chain]
  }
}
# The input buffer then drives the top's wire straight into the gate, and
# a BUFx2 took 38.5 ps there in FL9, so it is sized up.
set hold_removed 0
set enable_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
foreach entry $hold_chains {
  lassign $entry net chain
  remove_buffers {*}$chain
  incr hold_removed [llength $chain]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^input[0-9]+$} [$inst getName]] && [regexp {^BUFx(2|3)_} [[$inst getMaster] getName]]} {
      $inst swapMaster $enable_buffer
    }
  }
  puts $handle "hold chain behind [[lindex [$net getBTerms] 0] getName] ahead of a clock gate enable, [llength $chain] buffers removed"
}
utl::info FLW 98 "eco: [llength $hold_chains] hold chains ahead of clock gate enables, $hold_removed buffers removed"

if {$keep_guides} {
  global_route -start_incremental -allow_congestion -congestion_iterations 5
  # the port nets changed before the incremental route began, so each is
  # connected again to get a new guide
  foreach entry $hold_chains {
    set net [lindex $entry 0]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
  }
}

# write mask trees
# Slew repair at placement strings each group of a register file's write
# mask pins (0.144 um apart, 5 fF each) on a chain of up to ten buffers along
# the macro edge, about 250 ps at SS, and the chain ended the partition's
# worst paths (S8). Its buffers go, and every eight pins get a buffer of
# their own beside them, driven from the chain's root.
set mask_roots {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match wmask_in* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set root [$iterm getNet]
    while {1} {
      set driver [$root getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set driver_inst [$driver getInst]
      if {![regexp {^BUFx} [[$driver_inst getMaster] getName]]
          || ![regexp {^(load_slew|wire)[0-9]+$} [lindex [split [$driver_inst getName] /] end]]} {
        break
      }
      set root [[$driver_inst findITerm A] getNet]
    }
    if {$root ni $mask_roots} {
      lappend mask_roots $root
    }
  }
}

set mask_buffers 0
set mask_removed 0
foreach root $mask_roots {
  set driver [$root getFirstOutput]
  if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set chain {}
  set mask_pins {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUFx} [[$inst getMaster] getName]]
          && [regexp {^(load_slew|wire)[0-9]+$} [lindex [split [$inst getName] /] end]]} {
        lappend chain [$inst getName]
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] isBlock] && [string match wmask_in* [[$iterm getMTerm] getName]]} {
        lappend mask_pins $iterm
      }
    }
  }
  if {[llength $mask_pins] <= 8} {
    continue
  }
  if {[llength $chain]} {
    remove_buffers {*}$chain
    incr mask_removed [llength $chain]
  }

  # groups of eight along each macro edge
  set by_macro [dict create]
  foreach iterm $mask_pins {
    set pin_box [$iterm getBBox]
    set macro_box [[$iterm getInst] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set edges [list \
      west [expr {$pin_x - [$macro_box xMin]}] east [expr {[$macro_box xMax] - $pin_x}] \
      south [expr {$pin_y - [$macro_box yMin]}] north [expr {[$macro_box yMax] - $pin_y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
    switch $edge {
      west {set place [list [expr {[$macro_box xMin] - [ord::microns_to_dbu 1.5]}] $pin_y $pin_y]}
      east {set place [list [expr {[$macro_box xMax] + [ord::microns_to_dbu 1.5]}] $pin_y $pin_y]}
      south {set place [list $pin_x [expr {[$macro_box yMin] - [ord::microns_to_dbu 1.5]}] $pin_x]}
      north {set place [list $pin_x [expr {[$macro_box yMax] + [ord::microns_to_dbu 1.5]}] $pin_x]}
    }
    dict lappend by_macro "[[$iterm getInst] getName] $edge" [concat [list $iterm] $place]
  }
  dict for {side pins} $by_macro {
    set pins [lsort -integer -index 3 $pins]
    for {set first_pin 0} {$first_pin < [llength $pins]} {incr first_pin 8} {
      set group [lrange $pins $first_pin [expr {$first_pin + 7}]]
      set load_pins {}
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign $entry iterm place_x place_y
        lappend load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        incr sum_x $place_x
        incr sum_y $place_y
      }
      set mask_net [[[lindex $group 0 0] getNet] getName]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets $mask_net] -load_pins $load_pins \
        -location [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] \
          [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]] \
        -buffer_name mask_buffer$mask_buffers -net_name mask_net$mask_buffers
      incr mask_buffers
    }
  }
}
utl::info FLW 82 "eco: write mask trees of [llength $mask_roots] roots, $mask_removed chain buffers removed, $mask_buffers buffers added"
puts $handle "write mask: $mask_removed chain buffers removed, $mask_buffers buffers added"

# select tree buffers
set select_buffers 0
foreach root $select_roots {
  lassign $root driver_pin chain sinks slack worst_slew
  foreach group [split_group $sinks 24] {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set load_pins [pins_by_name [lmap sink $group {lindex $sink 0}]]
    set select_net [get_nets -of_objects [lindex $load_pins 0]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net $select_net -load_pins $load_pins \
      -location [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] \
        [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]] \
      -buffer_name select_buffer$select_buffers -net_name select_net$select_buffers
    incr select_buffers
  }
  puts $handle [format "select tree from %s, %.1f ps at ss, slew up to %.1f ps, %d repeaters removed, %d loads" \
    $driver_pin $slack $worst_slew [llength $chain] [llength $sinks]]
}
utl::info FLW 95 "eco: select trees of [llength $select_roots] roots, $select_removed chain buffers removed, $select_buffers buffers added"

# slow clock sinks
# The tree builder can hang a lone register on a branch net whose other
# loads lie far away: u_ldret_station1/out_valid in S14 sat 100 um from its
# driver with 67.7 ps of clock slew at TT against 60. A register clock pin
# more than 60 um from its driver and over 72 ps at SS gets a leaf buffer half
# way along its wire. Nearer pins over that slew are many (21 on DT9) and
# passed at TT in S14. Clock gates are left alone, since a buffer ahead of one
# moves a whole group of port registers against the port skew limit.
set far_sinks 0
set slew_bound 72.0
set far_bound [ord::microns_to_dbu 60]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  if {!$found} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set sink_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $sink_name] slew_max]
    lassign [$iterm getAvgXY] found sink_x sink_y
    if {!$found || $slew <= $slew_bound || abs($sink_x - $driver_x) + abs($sink_y - $driver_y) <= $far_bound} {
      continue
    }
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins $sink_name] \
      -location [list [ord::dbu_to_microns [expr {($sink_x + $driver_x) / 2}]] \
        [ord::dbu_to_microns [expr {($sink_y + $driver_y) / 2}]]] \
      -buffer_name far_clock_buffer$far_sinks -net_name far_clock_net$far_sinks
    [$iterm getNet] setSigType CLOCK
    puts $handle [format "slow clock sink %s, %.1f ps at ss, %.1f um from its driver" $sink_name $slew \
      [ord::dbu_to_microns [expr {abs($sink_x - $driver_x) + abs($sink_y - $driver_y)}]]]
    incr far_sinks
  }
}
utl::info FLW 87 "eco: $far_sinks slow clock sinks buffered"

# late clock groups
# The tree builder can leave a buffer far from the loads that it drives:
# clkbuf_3_7_0_clk_regs stands 90 um west of 13 of its 15 leaf buffers,
# which see up to 94 ps of wire delay at SS on DT9's wires, and the result
# registers of u_wb_select behind them were clocked 86 ps after the mean of
# the port registers. Loads over 60 ps of wire from their driver get a
# buffer of their own at their centre.
set group_bound 60.0
set late_groups {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
  if {$driver_arrival eq "" || $driver_arrival eq "INF"} {
    continue
  }
  set late_pins {}
  set late_iterms {}
  set sum_x 0
  set sum_y 0
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival - $driver_arrival <= $group_bound} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend late_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend late_iterms $iterm
    incr sum_x $x
    incr sum_y $y
    set worst [expr {max($worst, $arrival - $driver_arrival)}]
  }
  if {[llength $late_pins]} {
    lappend late_groups [list [$net getName] $late_pins $late_iterms \
      [expr {$sum_x / [llength $late_pins]}] [expr {$sum_y / [llength $late_pins]}] $worst]
  }
}
set group_index 0
foreach group $late_groups {
  lassign $group net_name pins iterms x y worst
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [pins_by_name $pins] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name late_clock_buffer$group_index -net_name late_clock_net$group_index
  [[lindex $iterms 0] getNet] setSigType CLOCK
  puts $handle [format "late clock group on %s, %d loads up to %.1f ps of wire at ss, buffer at %.1f %.1f um" \
    $net_name [llength $pins] $worst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr group_index
}
utl::info FLW 94 "eco: $group_index late clock groups buffered"

# early port registers
# Port registers are the registers that reach a port through logic alone.
# At the top the issue stage's registers, near the west edge and the clock
# root, were clocked 50.3 ps before the mean of the port registers at SS in
# S18. A port register more than 40 ps before the mean gets its clock through
# a buffer shared with the other early port registers on its clock net.
set port_registers [dict create]
set seen [dict create]
set work {}
# clocks, resets and the scan enable lead to no port register
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk rst_n prst_n scan_en}} {
    continue
  }
  lappend work [list $net [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "back"}]]
}
while {[llength $work]} {
  set work [lassign $work item]
  lassign $item net direction
  if {[dict exists $seen "$direction [$net getName]"]} {
    continue
  }
  dict set seen "$direction [$net getName]" 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]
        || ($direction eq "forward" && ![$iterm isInputSignal])
        || ($direction eq "back" && ![$iterm isOutputSignal])} {
      continue
    }
    if {[$master isSequential]} {
      if {![string match ICG* [$master getName]]} {
        dict set port_registers [$inst getName] $inst
      }
      continue
    }
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} {
        continue
      }
      if {$direction eq "forward" && [$other isOutputSignal]} {
        lappend work [list $other_net forward]
      } elseif {$direction eq "back" && [$other isInputSignal]} {
        lappend work [list $other_net back]
      }
    }
  }
}
set arrivals [dict create]
dict for {name inst} $port_registers {
  set clock_pin [get_pins -quiet $name/CLK]
  if {$clock_pin eq "" || [llength [get_property $clock_pin clocks]] != 1} {
    continue
  }
  set arrival [get_property $clock_pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF"} {
    dict lappend arrivals [get_property [get_property $clock_pin clocks] name] \
      [list $name $arrival [$inst findITerm CLK]]
  }
}
set early_groups [dict create]
dict for {clock_name rows} $arrivals {
  set mean_arrival($clock_name) [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 1}]] / [llength $rows]}]
  foreach row $rows {
    if {[lindex $row 1] < $mean_arrival($clock_name) - 40.0} {
      dict lappend early_groups [list $clock_name [[[lindex $row 2] getNet] getName]] $row
    }
  }
}
set early_index 0
dict for {group rows} $early_groups {
  lassign $group clock_name net_name
  set sum_x 0
  set sum_y 0
  foreach row $rows {
    lassign [[lindex $row 2] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [pins_by_name [lmap row $rows {format %s/CLK [lindex $row 0]}]] \
    -location [list [ord::dbu_to_microns [expr {$sum_x / [llength $rows]}]] \
      [ord::dbu_to_microns [expr {$sum_y / [llength $rows]}]]] \
    -buffer_name early_clock_buffer$early_index -net_name early_clock_net$early_index
  [[lindex $rows 0 2] getNet] setSigType CLOCK
  puts $handle [format "early port registers on %s, %d registers, earliest %.1f ps before the mean of %d on %s" \
    $net_name [llength $rows] [expr {$mean_arrival($clock_name) - [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]}] \
    [llength [dict get $arrivals $clock_name]] $clock_name]
  incr early_index
}
utl::info FLW 96 "eco: $early_index groups of early port registers buffered"

# slew and load first, then setup and hold
# The margins cover the step from the repair's estimate to the detailed
# wire. The partition views set no transition limit on their inputs, so a
# wire length limit is what puts repeaters on the top's broadcast nets to
# the four partitions (hold_load[0] ran 645 um with a 2 ns slew at its far
# end). The top's full reroute moves more: in E10 it doubled the wire on
# some exchange nets (u_exchange/_5624_ from 14.5 to 31.0 fF, 232 to
# 495 ps) and took 21.8 ps of hold from a path at FF, so the top repairs
# with wider margins.
set wire_margin [expr {$design eq "khiva_oc" ? 40 : 20}]
set hold_margin [expr {$keep_guides ? 15 : 30}]
repair_design -slew_margin $wire_margin -cap_margin $wire_margin -max_wire_length 200 -max_utilization 70
repair_timing -setup -setup_margin 50 -repair_tns 100 -max_utilization 70
# the port nets of those chains stay bare, so that the hold repair delays
# the branches behind the input buffer and not the gate's enable
set bare_nets {}
foreach entry $hold_chains {
  lappend bare_nets [get_nets [[lindex $entry 0] getName]]
}
if {[llength $bare_nets]} {
  set_dont_touch $bare_nets
}
repair_timing -hold -hold_margin $hold_margin -max_utilization 70 -max_buffer_percent 20
if {[llength $bare_nets]} {
  unset_dont_touch $bare_nets
}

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

# new guides for the changed nets, or for every net at the top
if {$keep_guides} {
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $out_dir/reports/9_eco.congestion.rpt
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_routing_layers -signal M2-$top_layer
} else {
  source [file dirname [info script]]/top_reroute.tcl
}

# Kept wires beside the new cells cost the detailed router about 0.75 GB
# for each percent of its first pass (E3c), so no wire is kept.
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
