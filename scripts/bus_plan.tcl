# usage: FLAT_DIR=build/flat IN_DB=build/khiva_oc/6_final.odb PART_DB=build/khiva_part/6_final.odb \
#   OUT_FILE=doc/bus_plan_table.rst openroad -no_init -exit scripts/bus_plan.tcl
# A missing input stops the run before the table is written. A bus without a slack figure, or a
# station that the bus list below does not name, fails the run after the table is written, so the
# gap shows in the table as "none".

set root [file dirname [file dirname [file normalize [info script]]]]
set failures {}

proc fail {reason} {
  lappend ::failures $reason
  puts "BUS PLAN FAIL: $reason"
}

proc shown {path} {
  global root
  set path [file join [pwd] $path]
  if {[string first $root/ $path] == 0} {
    return [string range $path [string length $root/] end]
  }
  return $path
}

# inputs
foreach name {FLAT_DIR IN_DB PART_DB OUT_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {[llength $failures]} {
  exit 1
}
set flat_dir $::env(FLAT_DIR)
set top_file $::env(IN_DB)
set part_file $::env(PART_DB)
set out_file $::env(OUT_FILE)
set corners {SS FF}
foreach file [list $flat_dir/flat_timing.rpt $flat_dir/bus_slack.rst $flat_dir/SS.func.paths.txt \
    $flat_dir/FF.func.paths.txt $top_file $part_file] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing file $file"
  }
}
if {[llength $failures]} {
  exit 1
}

# buses
# trace: level, start (port or partition pin regexp, or launching instances), direction
# station: role, level, instance or port pattern, pipeline edge
set buses {
  {
    name iss_* flat iss_*
    route "west edge pins on M4 and M6, below the partition row"
    trace {{top port {^iss_(valid|pair)} forward} {top port {^iss_ready$} backward}}
    stations {
      {launch top iss_valid,iss_pair* "A0-1 (issue stage)"}
      {capture top u_issue/* A0}
      {capture top u_bank_sched/issue_ready A0}
      {capture top stall "A0 (stall count)"}
      {launch top u_bank_sched/issue_ready A0-1}
      {launch top u_rst_sync/* "reset gate"}
      {capture top iss_ready "A0 (issue stage)"}
    }
  }
  {
    name rd_* flat rd_*
    route "from the scheduler"
    trace {{top pin {^rd_} backward} {part port {^rd_} forward}}
    stations {
      {launch top u_bank_sched/rd_* g}
      {capture part u_bank*/command_* g+1}
    }
  }
  {
    name disp_* flat disp_*
    route "from the scheduler"
    trace {{top pin {^disp_} backward} {part port {^disp_} forward}}
    stations {
      {launch top u_bank_sched/disp_* D-2}
      {capture part u_operand_out/dispatch_* D-1}
      {capture part u_xbar/arrival_hit* D-1}
    }
  }
  {
    name uni_* flat uni_*
    route "from the uniform memories and their tag registers"
    trace {{top pin {^uni_} backward} {part port {^uni_} forward}}
    stations {
      {launch top u_uniform/uni_* g+1}
      {launch top u_uniform/u_sram*/u_macro "g+1 (read)"}
      {capture part u_xbar/gen_uniform* g+2}
      {capture part u_xbar/station_* g+2}
      {capture part u_xbar/arrival_hit* g+2}
    }
  }
  {
    name xchg_out_data flat xchg_out_data
    route "to the exchange"
    trace {{part port {^xchg_out_data} backward} {top pin {^xchg_out_data} forward}}
    stations {
      {launch part u_bank*/u_sram_*/u_macro "g+2 (read)"}
      {launch part u_bank*/read_* g+2}
      {capture top u_exchange/input_data* g+3}
    }
  }
  {
    name xchg_ret_* flat xchg_ret_*
    route "from the exchange"
    trace {{top pin {^xchg_ret_} backward} {part port {^xchg_ret_} forward}}
    stations {
      {launch top u_exchange/ret_* g+4}
      {capture part u_collector/gen_operand* g+5}
      {capture part u_operand_out/opd_data* g+5}
    }
  }
  {
    name opd_* flat opd_data
    route "straight up across the strip to the ports, the control ports in the centre channel"
    trace {{part port {^opd_data} backward} {top port {^opd_} backward}}
    stations {
      {launch part u_operand_out/opd_data* D}
      {launch top opd_warp*,opd_tag*,out_valid* D}
      {launch top u_rst_sync/* "reset gate"}
      {capture top opd_* "D+1 (ALU)"}
    }
  }
  {
    name wb_* flat wb_*
    route "straight down from the ports across the strip, the destination ports in the centre channel"
    trace {{top port {^wb_} forward} {part port {^wb_} forward}}
    stations {
      {launch top wb_* "W0-1 (ALU)"}
      {capture top u_wb_select/arrived* W0}
      {capture part u_result_in/* W0}
    }
  }
  {
    name wr_* flat wr_*
    route "from the write-back selection"
    trace {{top pin {^wr_} backward} {part port {^wr_} forward}}
    stations {
      {launch top u_wb_select/wr_* W1}
      {capture part u_bank*/u_sram_*/u_macro "W2 (write)"}
    }
  }
  {
    name hold_* flat hold_*
    route "from the write-back selection"
    trace {{top pin {^hold_} backward} {part port {^hold_} forward}}
    stations {
      {launch top u_wb_select/hold_select*,u_wb_select/queue_valid* W1}
      {capture part u_bank*/u_hold_gate*,u_bank*/hold_* W2}
    }
  }
  {
    name ldret_in_* flat ldret_in_*
    route "south pins spread under the partition row, to station 1"
    trace {{top port {^ldret_in_} forward}}
    stations {
      {launch top ldret_in_* "n-1 (sender)"}
      {capture top u_ldret_station1/* n}
    }
  }
  {
    name ldret flat ldret
    route "station 1 to station 2, below the row"
    trace {{top instances u_ldret_station1/* forward}}
    stations {
      {launch top u_ldret_station1/* n}
      {capture top u_ldret_station2/* n+1}
    }
  }
  {
    name ldret_out_* flat ldret_out_*
    route "station 2 to the north ports, which lie on M7 spread over the partition row"
    trace {{top port {^ldret_out_} backward}}
    stations {
      {launch top u_ldret_station2/* n+1}
      {capture top ldret_out_* "n+2 (receiver)"}
    }
  }
}

# flat run
proc read_lines {path} {
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  return $lines
}

set flat_head {}
set flat_verdict ""
set flat_rows {}
set section ""
foreach line [read_lines $flat_dir/flat_timing.rpt] {
  if {[regexp {^(partition inputs|top inputs|clocks): (.*)$} $line -> key value]} {
    dict set flat_head $key $value
  } elseif {[regexp {^corner +mode +bus +setup_ps +hold_ps} $line]} {
    set section bus
  } elseif {[regexp {^corner } $line]} {
    set section other
  } elseif {[string trim $line] eq ""} {
    set section ""
  } elseif {[regexp {^FLAT (PASS|FAIL: [0-9]+ failures)$} $line]} {
    set flat_verdict $line
  } elseif {$section eq "bus"} {
    if {![regexp {^(\S+) +(\S+) +(\S+) +(\S+) +(\S+) +(\S+)$} $line -> corner mode bus setup hold endpoint]} {
      fail "unparsed bus line in flat_timing.rpt: $line"
      continue
    }
    if {$mode eq "func"} {
      dict set flat_rows $bus $corner [list $setup $hold $endpoint]
    }
  }
}
foreach key {{partition inputs} {top inputs} clocks} {
  if {![dict exists $flat_head $key]} {
    fail "flat_timing.rpt has no '$key' line"
  }
}
if {$flat_verdict eq ""} {
  fail "flat_timing.rpt has no verdict line"
}

# the flat run's own bus table, which must agree with its report
set table_rows {}
set row {}
foreach line [read_lines $flat_dir/bus_slack.rst] {
  if {[regexp {^   \* - (.*)$} $line -> cell]} {
    if {[llength $row]} {
      lappend table_rows $row
    }
    set row [list [string trim $cell]]
  } elseif {[regexp {^     - (.*)$} $line -> cell]} {
    lappend row [string trim $cell]
  }
}
if {[llength $row]} {
  lappend table_rows $row
}
set columns [lindex $table_rows 0]
set slack_table {}
foreach row [lrange $table_rows 1 end] {
  set bus [string trim [lindex $row 0] `]
  foreach corner $corners {
    foreach check {setup hold} {
      set column [lsearch -exact $columns "$corner $check (ps)"]
      if {$column < 0} {
        fail "bus_slack.rst has no column '$corner $check (ps)'"
        continue
      }
      dict set slack_table $bus $corner $check [lindex $row $column]
    }
  }
}

# worst paths of each class
proc level_of {name} {
  if {[regexp {^(u_part[0-9]+)/} $name -> copy]} {
    return $copy
  }
  return top
}

set class_paths {}
foreach corner $corners {
  set path {}
  foreach line [read_lines $flat_dir/$corner.func.paths.txt] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      set path [list start $start]
    } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
      dict set path end $end
    } elseif {[regexp {^Path Type: (max|min)} $line -> type]} {
      dict set path type $type
    } elseif {[regexp {^ *(-?[0-9]+\.[0-9]+) +slack } $line -> slack]} {
      if {![dict exists $path end] || ![dict exists $path type]} {
        fail "unparsed path in $corner.func.paths.txt before: $line"
        continue
      }
      dict set path slack $slack
      lappend class_paths [list $corner {*}$path]
      set path {}
    }
  }
  if {![llength [lsearch -all -index 0 $class_paths $corner]]} {
    fail "no path in $corner.func.paths.txt"
  }
}

proc number {text} {
  if {[string is double -strict $text]} {
    return [format %.1f $text]
  }
  return none
}

# figures of each bus
set figures {}
foreach bus $buses {
  set name [dict get $bus name]
  set key [dict get $bus flat]
  foreach corner $corners {
    set found {none none none}
    if {$key ne "" && [dict exists $flat_rows $key $corner]} {
      set found [dict get $flat_rows $key $corner]
    }
    lassign $found setup hold endpoint
    foreach check {setup hold} value [list $setup $hold] {
      if {![string is double -strict $value]} {
        fail "bus $name has no $corner $check figure in the flat run"
      } elseif {![dict exists $slack_table $key $corner $check]} {
        fail "bus $name: bus_slack.rst has no $corner $check figure for $key"
      } elseif {[dict get $slack_table $key $corner $check] ne [number $value]} {
        fail "bus $name: $corner $check is $value ps in flat_timing.rpt and [dict get $slack_table $key $corner $check] in bus_slack.rst"
      }
    }
    dict set figures $name $corner [list $setup $hold $endpoint]
  }
}

# the worst setup path's start, when the flat run kept that path
proc worst_path {corner endpoint slack} {
  foreach path $::class_paths {
    set path [lassign $path path_corner]
    if {$path_corner ne $corner || [dict get $path type] ne "max"} {
      continue
    }
    set end [dict get $path end]
    if {($end eq $endpoint || [string first "$end/" $endpoint] == 0) && abs([dict get $path slack] - $slack) < 0.05} {
      set start [dict get $path start]
      set from [level_of $start]
      set to [level_of $end]
      set class [expr {$from eq "top" && $to eq "top" ? "top" : ($from eq $to ? "partition" : "boundary")}]
      return "from ``$start``, the run's worst $class setup path"
    }
  }
  return ""
}

# databases
proc open_block {path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path}] || [$db getChip] eq "NULL"} {
    puts "BUS PLAN FAIL: cannot read $path"
    exit 1
  }
  return [[$db getChip] getBlock]
}

set blocks [dict create top [open_block $top_file] part [open_block $part_file]]
foreach level {top part} design {khiva_oc khiva_part} {
  if {[[dict get $blocks $level] getName] ne $design} {
    puts "BUS PLAN FAIL: the $level database holds [[dict get $blocks $level] getName], not $design"
    exit 1
  }
}
set top [dict get $blocks top]
set partitions {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq "khiva_part"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  fail "[llength $partitions] khiva_part instances in the top, expected 4"
}

proc stop_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential] || [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]}]
}

# names with their bit and copy numbers taken out
proc pattern_of {name} {
  set name [string map {\\ ""} $name]
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {\$_[A-Za-z0-9_]*$} $name {} name
  regsub -all {(u_bank|u_sram)[0-9]+} $name {\1*} name
  return $name
}

proc signal_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL"}]
}

# cone of a bus at one level, to the first register, macro or port on each path; partition
# pins at the top are the far end and no station
proc trace {block start_nets direction} {
  set seen {}
  set stations {}
  set nets $start_nets
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach port [$net getBTerms] {
        set io [$port getIoType]
        if {($direction eq "forward" && $io eq "OUTPUT") || ($direction eq "backward" && $io eq "INPUT")} {
          dict set stations $port [list port [pattern_of [$port getName]]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set mterm [$iterm getMTerm]
        if {$direction eq "forward"} {
          if {![$iterm isInputSignal] || [$mterm getName] in {SI SE} || [$mterm getSigType] eq "CLOCK"} {
            continue
          }
        } elseif {![$iterm isOutputSignal]} {
          continue
        }
        if {[stop_cell $inst]} {
          if {[[$inst getMaster] getName] ne "khiva_part"} {
            dict set stations $inst [list inst [pattern_of [$inst getName]]]
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {![signal_net [$other getNet]]} {
            continue
          }
          if {($direction eq "forward" && [$other isOutputSignal]) || ($direction eq "backward" && [$other isInputSignal])} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [list $stations [dict keys $seen]]
}

proc start_of {block kind pattern} {
  set nets {}
  set ends {}
  switch -- $kind {
    port {
      foreach port [$block getBTerms] {
        if {[regexp $pattern [$port getName]] && [signal_net [$port getNet]]} {
          lappend nets [$port getNet]
          dict set ends $port [list port [pattern_of [$port getName]]]
        }
      }
    }
    pin {
      foreach inst $::partitions {
        foreach iterm [$inst getITerms] {
          if {[regexp $pattern [[$iterm getMTerm] getName]] && [signal_net [$iterm getNet]]} {
            lappend nets [$iterm getNet]
          }
        }
      }
    }
    instances {
      foreach inst [$block getInsts] {
        if {![string match $pattern [pattern_of [$inst getName]]] || ![stop_cell $inst]} {
          continue
        }
        dict set ends $inst [list inst [pattern_of [$inst getName]]]
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [signal_net [$iterm getNet]]} {
            lappend nets [$iterm getNet]
          }
        }
      }
    }
  }
  return [list [lsort -unique $nets] $ends]
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# wire segments by layer, and at the top the wire length by region
proc wires {level block nets} {
  global partitions
  set counts {}
  set regions {below 0.0 channels 0.0 partitions 0.0 strip 0.0}
  if {$level eq "top"} {
    set boxes [lmap inst $partitions {$inst getBBox}]
    set row_bottom [[lindex $boxes 0] yMin]
    set row_top [[lindex $boxes 0] yMax]
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          continue
        }
        dict incr counts [[$shape getTechLayer] getName]
        if {$level ne "top"} {
          continue
        }
        set x0 [$shape xMin]
        set x1 [$shape xMax]
        set y0 [$shape yMin]
        set y1 [$shape yMax]
        if {$x1 - $x0 >= $y1 - $y0} {
          set along [list $x0 $x1]
          set across [expr {($y0 + $y1) / 2}]
          set axis x
        } else {
          set along [list $y0 $y1]
          set across [expr {($x0 + $x1) / 2}]
          set axis y
        }
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        lassign $along low high
        set high [expr {$high - $width}]
        if {$high <= $low} {
          continue
        }
        # split the centre line at the partition row and over each partition
        set cuts [list $low $high]
        if {$axis eq "y"} {
          lappend cuts $row_bottom $row_top
        }
        foreach box $boxes {
          if {$axis eq "x"} {
            lappend cuts [$box xMin] [$box xMax]
          }
        }
        set cuts [lsort -integer -unique [lmap cut $cuts {expr {min(max($cut, $low), $high)}}]]
        for {set index 0} {$index + 1 < [llength $cuts]} {incr index} {
          set a [lindex $cuts $index]
          set b [lindex $cuts [expr {$index + 1}]]
          set middle [expr {($a + $b) / 2.0}]
          lassign [expr {$axis eq "x" ? [list $middle $across] : [list $across $middle]}] px py
          if {$py < $row_bottom} {
            set region below
          } elseif {$py > $row_top} {
            set region strip
          } else {
            set region channels
            foreach box $boxes {
              if {$px >= [$box xMin] && $px <= [$box xMax]} {
                set region partitions
              }
            }
          }
          dict set regions $region [expr {[dict get $regions $region] + [um $block [expr {$b - $a}]]}]
        }
      }
    }
  }
  return [list $counts $regions]
}

# partition pins by edge, and on the south edge by bank channel
proc pin_sides {block pattern} {
  set die [$block getDieArea]
  set channels {}
  for {set bank 0} {$bank < 4} {incr bank} {
    set west [$block findInst "u_bank$bank/u_sram_lo/u_macro"]
    set east [$block findInst "u_bank$bank/u_sram_hi/u_macro"]
    if {$west eq "NULL" || $east eq "NULL"} {
      fail "no register file macros of bank $bank in the partition database"
      continue
    }
    lappend channels [list $bank [[$west getBBox] xMax] [[$east getBBox] xMin]]
  }
  set counts {}
  set banks {}
  foreach port [$block getBTerms] {
    if {![regexp $pattern [$port getName]]} {
      continue
    }
    set bpin [lindex [$port getBPins] 0]
    if {$bpin eq ""} {
      dict incr counts "without a pin"
      continue
    }
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMax] == [$die yMax]} {
      dict incr counts "north edge"
    } elseif {[$box yMin] == [$die yMin]} {
      set place ""
      foreach channel $channels {
        lassign $channel bank x0 x1
        if {$x >= $x0 && $x <= $x1} {
          set place $bank
        }
      }
      if {$place eq ""} {
        dict incr counts "south edge outside the bank channels"
      } else {
        dict incr banks $place
      }
    } else {
      dict incr counts "west or east edge"
    }
  }
  set items {}
  if {[dict size $banks]} {
    lappend items "south edge, bank channels [join [lmap bank [lsort [dict keys $banks]] {string cat "$bank ([dict get $banks $bank])"}] {, }]"
  }
  foreach place [lsort [dict keys $counts]] {
    lappend items "$place [dict get $counts $place]"
  }
  return [join $items "; "]
}

proc layer_text {counts} {
  if {![dict size $counts]} {
    return "no routed wire"
  }
  set items {}
  foreach layer [lsort -dictionary [dict keys $counts]] {
    lappend items "$layer [dict get $counts $layer]"
  }
  return [join $items ", "]
}

# stations and wires of each bus
set station_rows {}
set route_rows {}
foreach bus $buses {
  set name [dict get $bus name]
  set found {}
  set level_nets {top {} part {}}
  foreach item [dict get $bus trace] {
    lassign $item level kind pattern direction
    set block [dict get $blocks $level]
    lassign [start_of $block $kind $pattern] nets ends
    if {![llength $nets]} {
      fail "bus $name: nothing in the $level database matches $kind $pattern"
      continue
    }
    lassign [trace $block $nets $direction] stations visited
    dict set level_nets $level [concat [dict get $level_nets $level] $visited]
    set reached [expr {$direction eq "forward" ? "capture" : "launch"}]
    set started [expr {$direction eq "forward" ? "launch" : "capture"}]
    # the partition's own ports are its end of the bus, not a station
    if {$level eq "part"} {
      set ends {}
    }
    foreach {role group} [list $started $ends $reached $stations] {
      dict for {object entry} $group {
        lassign $entry type key
        dict set found [list $role $level $key] $object $type
      }
    }
  }

  # each station found has one pattern in the list, and each pattern a station
  set matched {}
  dict for {station objects} $found {
    lassign $station role level key
    set owner ""
    foreach spec [dict get $bus stations] {
      lassign $spec spec_role spec_level spec_pattern
      if {$spec_role ne $role || $spec_level ne $level} {
        continue
      }
      foreach glob [split $spec_pattern ,] {
        if {[string match $glob $key]} {
          set owner $spec
        }
      }
      if {$owner ne ""} {
        break
      }
    }
    if {$owner eq ""} {
      fail "bus $name: $role station $key ([expr {$level eq "top" ? "khiva_oc" : "khiva_part"}]) is not in the bus list"
      continue
    }
    dict for {object type} $objects {
      dict set matched $owner $object $type
    }
  }
  foreach spec [dict get $bus stations] {
    lassign $spec role level pattern edge
    set block [dict get $blocks $level]
    if {![dict exists $matched $spec]} {
      fail "bus $name: no $role station matches $pattern in the $level database"
      lappend station_rows [list $name $role $level $pattern 0 - - $edge]
      continue
    }
    set x0 ""
    foreach {object type} [dict get $matched $spec] {
      if {$type eq "port"} {
        set box [lindex [$object getBPins] 0]
        if {$box eq ""} {
          continue
        }
        set box [$box getBBox]
      } else {
        set box [$object getBBox]
      }
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] x0 x1 y0 y1
      }
      set x0 [expr {min($x0, [$box xMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    set count [dict size [dict get $matched $spec]]
    set xs [format "%.1f to %.1f" [um $block $x0] [um $block $x1]]
    set ys [format "%.1f to %.1f" [um $block $y0] [um $block $y1]]
    lappend station_rows [list $name $role $level $pattern $count $xs $ys $edge]
  }

  set texts {}
  dict set texts pins "-"
  foreach item [dict get $bus trace] {
    lassign $item level kind pattern
    if {$level eq "part"} {
      dict set texts pins [pin_sides [dict get $blocks part] $pattern]
    }
  }
  foreach level {top part} {
    set nets [lsort -unique [dict get $level_nets $level]]
    lassign [wires $level [dict get $blocks $level] $nets] counts regions
    dict set texts $level [layer_text $counts]
    if {$level eq "top"} {
      dict set texts regions [format "below the row %.0f, channels %.0f, over the partitions %.0f, north strip %.0f" \
        {*}[lmap region {below channels partitions strip} {dict get $regions $region}]]
    }
    if {[llength $nets]} {
      puts [format "%-14s %-4s %6d nets: %s" $name $level [llength $nets] [dict get $texts $level]]
    } else {
      dict set texts $level "-"
    }
  }
  puts [format "%-14s top  wire (um): %s" $name [dict get $texts regions]]
  puts [format "%-14s part pins: %s" $name [dict get $texts pins]]
  lappend route_rows [list $name [dict get $texts pins] [dict get $bus route] [dict get $texts top] [dict get $texts part] [dict get $texts regions]]
}

# table
set stream [open $out_file.new w]
puts $stream "These tables are generated by scripts/bus_plan.tcl from the flat run in [shown $flat_dir]\
  (partition inputs [dict get $flat_head {partition inputs}], top inputs [dict get $flat_head {top inputs}],\
  clocks [dict get $flat_head clocks], verdict \"$flat_verdict\"), the top database [shown $top_file] and the\
  partition database [shown $part_file]. Partition stations are placed in the partition's own\
  coordinates, and wire lengths are those of the routed segments' centre lines."
puts $stream ""

proc table {stream title header rows} {
  puts $stream ".. list-table:: $title"
  puts $stream "   :header-rows: 1"
  puts $stream ""
  foreach row [concat [list $header] $rows] {
    set first 1
    foreach cell $row {
      puts $stream [expr {$first ? "   * - $cell" : "     - $cell"}]
      set first 0
    }
  }
  puts $stream ""
}

set rows {}
foreach row $station_rows {
  lassign $row name role level pattern count xs ys edge
  set patterns [join [lmap glob [split $pattern ,] {string cat ``$glob``}] ", "]
  lappend rows [list ``$name`` $role [expr {$level eq "top" ? "khiva_oc" : "khiva_part"}] $patterns $count $xs $ys $edge]
}
table $stream "Stations" {Bus Role Level Pattern Count "x (um)" "y (um)" Edge} $rows

set rows {}
foreach row $route_rows {
  lassign $row name pins route top part regions
  lappend rows [list ``$name`` $pins $route $top $part $regions]
}
table $stream "Routes" {Bus "Partition pins" "At the top" "Top wire segments" "Partition wire segments" "Top wire (um)"} $rows

set rows {}
foreach bus $buses {
  set name [dict get $bus name]
  set key [dict get $bus flat]
  set row [list ``$name`` [expr {$key eq "" ? "none" : "``$key``"}]]
  foreach corner $corners {
    lassign [dict get $figures $name $corner] setup hold
    lappend row [number $setup] [number $hold]
  }
  lassign [dict get $figures $name SS] setup - endpoint
  if {[string is double -strict $setup]} {
    set text "``$endpoint``"
    set start [worst_path SS $endpoint $setup]
    if {$start ne ""} {
      append text ", $start"
    }
  } else {
    set text none
  }
  lappend row $text
  lappend rows $row
}
table $stream "Slack in func mode (ps)" {Bus "Flat run bus" "SS setup" "SS hold" "FF setup" "FF hold" "SS worst setup endpoint"} $rows
close $stream
file rename -force $out_file.new $out_file

if {[llength $failures]} {
  puts "BUS PLAN FAIL: [llength $failures] failures, table in $out_file"
  exit 1
}
puts "BUS PLAN PASS: table in $out_file"
exit 0
