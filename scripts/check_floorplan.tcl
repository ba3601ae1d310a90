# usage: FLOORPLAN_DB=build/khiva_part/3_gpl.odb FLOORPLAN_LEVEL=khiva_part openroad -no_splash -exit scripts/check_floorplan.tcl
# ::floorplan_db and ::floorplan_level may be set before sourcing instead, and a database already
# open in the session is checked as it stands. Scan chains are stitched in global placement, so
# that is the first stage whose database can pass.

set loaded [expr {[[ord::get_db] getChip] ne "NULL"}]
foreach name {db level} {
  if {$name eq "db" && $loaded} {
    continue
  }
  if {![info exists ::floorplan_$name]} {
    set variable FLOORPLAN_[string toupper $name]
    if {![info exists ::env($variable)]} {
      puts "FLOORPLAN FAIL: $variable is not set"
      exit 1
    }
    set ::floorplan_$name $::env($variable)
  }
}
if {$::floorplan_level ni {khiva_part khiva_oc}} {
  puts "FLOORPLAN FAIL: unknown level $::floorplan_level"
  exit 1
}
if {!$loaded && [catch {read_db $::floorplan_db} message]} {
  puts "FLOORPLAN FAIL: cannot read $::floorplan_db: $message"
  exit 1
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set partition [expr {$::floorplan_level eq "khiva_part"}]
set failures {}

proc fail {reason} {
  lappend ::failures $reason
  puts "FLOORPLAN FAIL: $reason"
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# utilization
# taps, end caps and fill are left out of the cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_FEEDTHRU ENDCAP ENDCAP_PRE ENDCAP_POST
      ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT} || [$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$partition} {
  set target 48.0
  set tolerance 4.0
  puts [format "utilization %.1f%% of %.0f um2 (target %.0f%% +- %.0f)" $utilization $core_area $target $tolerance]
  if {abs($utilization - $target) > $tolerance} {
    fail [format "utilization %.1f%% is outside %.0f%% +- %.0f points" $utilization $target $tolerance]
  }
} else {
  puts [format "utilization %.1f%% of %.0f um2" $utilization $core_area]
}

# macro row
# eight macros on the south edge, and the west macro of each bank mirrored (MY) to face its east
# macro across the bank channel
if {$partition} {
  set channel_min 16.0
  set channel_max 18.0
  if {[llength $macros] != 8} {
    fail "[llength $macros] macros, expected 8"
  }
  set row {}
  foreach inst $macros {
    lappend row [list [um [[$inst getBBox] xMin]] $inst]
  }
  set row [lsort -real -index 0 $row]
  foreach item $row {
    set inst [lindex $item 1]
    set box [$inst getBBox]
    set offset [expr {[um [$box yMin]] - [um [$die yMin]]}]
    if {abs($offset) > 0.01} {
      fail [format "macro %s stands %.2f um off the south edge" [$inst getName] $offset]
    }
  }
  for {set index 0} {$index + 1 < [llength $row]} {incr index 2} {
    set west [lindex $row $index 1]
    set east [lindex $row [expr {$index + 1}] 1]
    if {[$west getOrient] ne "MY"} {
      fail "west macro [$west getName] of bank [expr {$index / 2}] is [$west getOrient], not MY"
    }
    if {[$east getOrient] ne "R0"} {
      fail "east macro [$east getName] of bank [expr {$index / 2}] is [$east getOrient], not R0"
    }
    set channel [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
    if {$channel < $channel_min || $channel > $channel_max} {
      fail [format "bank %d channel is %.2f um, not %.0f to %.0f" [expr {$index / 2}] $channel $channel_min $channel_max]
    }
  }
}

# keep-outs
# every macro side that is not on the die edge needs a halo or a placement blockage beyond it
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [$blockage getBBox]
}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    continue
  }
  set sides {}
  if {[$box xMin] > [$die xMin]} { lappend sides west }
  if {[$box xMax] < [$die xMax]} { lappend sides east }
  if {[$box yMin] > [$die yMin]} { lappend sides south }
  if {[$box yMax] < [$die yMax]} { lappend sides north }
  set covered 0
  foreach keepout $blockages {
    if {[$keepout xMin] > [$box xMin] || [$keepout xMax] < [$box xMax] ||
        [$keepout yMin] > [$box yMin] || [$keepout yMax] < [$box yMax]} {
      continue
    }
    set open {}
    foreach side $sides {
      switch $side {
        west { if {[$keepout xMin] >= [$box xMin]} { lappend open $side } }
        east { if {[$keepout xMax] <= [$box xMax]} { lappend open $side } }
        south { if {[$keepout yMin] >= [$box yMin]} { lappend open $side } }
        north { if {[$keepout yMax] <= [$box yMax]} { lappend open $side } }
      }
    }
    if {![llength $open]} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    fail "macro [$inst getName] has no halo or placement blockage on every open side"
  }
}

# pin sides
if {$partition} {
  set pin_rules {{opd_* north} {wb_* north} {* south}}
} else {
  set pin_rules {{iss_* west} {apb_* west} {opd_* north} {wb_* north} {ldret_out_* north}
    {ldret_in_* south} {scan_* south} {clk any} {pclk any} {rst_n any} {presetn any}}
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set planned ""
  foreach rule $pin_rules {
    if {[string match [lindex $rule 0] $name]} {
      set planned [lindex $rule 1]
      break
    }
  }
  if {$planned eq ""} {
    fail "pin $name has no planned side"
    continue
  }
  set box [$bterm getBBox]
  if {![llength [$bterm getBPins]] || [$box dx] == 0 && [$box dy] == 0} {
    fail "pin $name is not placed"
    continue
  }
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  if {[dict get $distances $side] > 0} {
    fail "pin $name is inside the die"
  } elseif {$planned ne "any" && $side ne $planned} {
    if {[incr misplaced] <= 10} {
      fail "pin $name is on the $side edge, planned $planned"
    }
  }
}
if {$misplaced > 10} {
  fail "[expr {$misplaced - 10}] more pins are off their planned side"
}

# routing layers
set top_layer [expr {$partition ? "M6" : "M7"}]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set highest [$block getMaxRoutingLayer]
if {$highest <= 0} {
  fail "no top routing layer is set, so every layer is open to signals"
} elseif {$highest > $top_level} {
  fail "signal routing reaches [[$tech findRoutingLayer $highest] getName], above $top_layer"
}
# the top's supply pins stand on its M9 mesh, above the signal layers
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] is on [$layer getName], above $top_layer"
      }
    }
  }
}

# pins clear of the supply straps
# a signal pin whose track a strap of its layer closes within 2 um of it can only be left
# sideways along the edge
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne "NULL"} {
        lappend straps [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
set reach [ord::microns_to_dbu 2.0]
set blocked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      foreach strap $straps {
        lassign $strap layer x0 y0 x1 y1
        if {$layer eq [$shape getTechLayer] && [$shape xMax] > $x0 && [$shape xMin] < $x1
            && [$shape yMax] > $y0 - $reach && [$shape yMin] < $y1 + $reach} {
          incr blocked
          if {$blocked <= 5} {
            fail "pin [$bterm getName] is in line with a [$layer getName] strap at x [um $x0] um"
          }
          break
        }
      }
    }
  }
}
if {$blocked > 5} {
  fail "[expr {$blocked - 5}] more pins are in line with a supply strap"
}

# scan chains
# each scan flop's SI is traced back through buffers, inverters and lockup latches to the flop
# before it or to a scan_in port
set chain_limit 1000
proc upstream {iterm} {
  for {set step 0} {$step < 50} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list none ""]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL"} {
      return [list flop $inst]
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] == 1 || [regexp {^D[HL]Lx} [$master getName]]} {
      set iterm [lindex $inputs 0]
      foreach candidate $inputs {
        if {[[$candidate getMTerm] getName] eq "D"} {
          set iterm $candidate
        }
      }
      continue
    }
    return [list logic [$inst getName]]
  }
  return [list none ""]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    lappend scan_flops $inst
  }
}
array set next {}
set heads {}
set broken 0
foreach inst $scan_flops {
  lassign [upstream [$inst findITerm SI]] kind source
  switch $kind {
    port {
      if {![string match scan_in* $source]} {
        fail "scan flop [$inst getName] shifts from port $source"
      } else {
        lappend heads [list $source $inst]
      }
    }
    flop {
      set key [$source getName]
      if {[info exists next($key)]} {
        fail "scan flop $key feeds two scan inputs"
      }
      set next($key) $inst
    }
    default {
      if {[incr broken] <= 5} {
        fail "scan flop [$inst getName] is not stitched (SI from [expr {$source eq "" ? "nothing" : $source}])"
      }
    }
  }
}
if {$broken > 5} {
  fail "[expr {$broken - 5}] more scan flops are not stitched"
}
set chained 0
set longest 0
foreach head [lsort -dictionary -index 0 $heads] {
  lassign $head port inst
  set length 0
  while {$inst ne ""} {
    incr length
    if {$length > [llength $scan_flops]} {
      fail "chain from $port loops"
      break
    }
    set key [$inst getName]
    set inst [expr {[info exists next($key)] ? $next($key) : ""}]
  }
  incr chained $length
  set longest [expr {max($longest, $length)}]
  if {$length > $chain_limit} {
    fail "chain from $port has $length flops, over $chain_limit"
  }
}
puts "scan: [llength $scan_flops] flops, [llength $heads] chains, longest $longest"
if {!$broken && $chained != [llength $scan_flops]} {
  fail "[expr {[llength $scan_flops] - $chained}] scan flops are on no chain from a scan_in port"
}

if {[llength $failures]} {
  exit 1
}
puts "FLOORPLAN PASS"
exit 0
