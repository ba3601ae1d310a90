# usage: openroad -no_init -exit scripts/targets.tcl
# TARGETS_PART_FLOORPLAN, TARGETS_PART_DB, TARGETS_TOP_DB, TARGETS_PART_REPORT, TARGETS_TOP_REPORT,
# TARGETS_PART_VIEWS and TARGETS_FLAT_DIR name the inputs (defaults below), TARGETS_OUT_DIR the report.

package require json

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [file dirname [file dirname [file normalize [info script]]]]
set part_floorplan [setting TARGETS_PART_FLOORPLAN $root/build/khiva_part/2_floorplan.odb]
set part_db_file [setting TARGETS_PART_DB $root/build/khiva_part/6_final.odb]
set top_db_file [setting TARGETS_TOP_DB $root/build/khiva_oc/6_final.odb]
set part_report [setting TARGETS_PART_REPORT $root/build/signoff/khiva_part/report.json]
set top_report [setting TARGETS_TOP_REPORT $root/build/signoff/khiva_oc/report.json]
set flat_dir [setting TARGETS_FLAT_DIR $root/build/flat]
set part_views [setting TARGETS_PART_VIEWS $root/build/khiva_part/abstract]
set out_dir [file normalize [setting TARGETS_OUT_DIR $root/build/targets]]
set copies 4

set utilization_target 48.0
# the core grows in whole rows of 0.27 um, about 0.1 point each, so half a point is ample
set utilization_tolerance 0.5
set channel_limit 10.0
set slvt_limit 28.0
set ir_limit 2.5

set lines {}
set failures {}
set details {}

proc verdict {name figure limit ok} {
  lappend ::lines [format "%-26s %-34s %-36s %s" $name $figure $limit [expr {$ok ? "PASS" : "FAIL"}]]
  if {!$ok} {
    lappend ::failures $name
  }
}

proc detail {text} {
  lappend ::details "  $text"
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing file $path"
  }
}

proc open_block {path} {
  need_file $path
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    error "$path holds no design"
  }
  return [$chip getBlock]
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# cells without a signal pin (taps, fill, decap)
proc physical_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

proc utilization {block} {
  set logic 0.0
  set taps 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    if {[physical_only $master]} {
      if {[$master getType] eq "CORE_WELLTAP"} {
        set taps [expr {$taps + $area}]
      }
    } else {
      set logic [expr {$logic + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
  return [list [expr {100.0 * $logic / $core_area}] [expr {100.0 * ($logic + $taps) / $core_area}] $core_area]
}

proc slvt_count {block} {
  set slvt 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
      continue
    }
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} {
      continue
    }
    incr cells
    if {$flavor eq "SL"} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

proc macros_by_x {block pattern} {
  set row {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$master getName]]} {
      set box [$inst getBBox]
      lappend row [list [um $block [$box xMin]] [um $block [$box xMax]] [$inst getName] \
        [um $block [$box yMin]] [um $block [$box yMax]]]
    }
  }
  return [lsort -real -index 0 $row]
}

proc read_report {path} {
  need_file $path
  set stream [open $path]
  set text [read $stream]
  close $stream
  return [json::json2dict $text]
}

# the worst drop of each rail, as signoff's ir check records it
proc rail_drops {report path} {
  set drops {}
  if {[dict exists $report checks ir items]} {
    foreach item [dict get $report checks ir items] {
      if {[regexp {^drop/(.+)$} [dict get $item name] -> rail]} {
        if {![regexp {^([-+0-9.eE]+) %} [dict get $item text] -> value]} {
          error "unparsed ir item in $path: [dict get $item text]"
        }
        dict set drops $rail $value
      }
    }
  }
  return $drops
}

proc figure {report name path} {
  if {![dict exists $report figures $name]} {
    error "$path has no $name figure"
  }
  return [dict get $report figures $name]
}

# utilization
if {[catch {
  set block [open_block $part_floorplan]
  lassign [utilization $block] logic with_taps core_area
  detail [format "partition floorplan: %.1f%% without taps, %.1f%% with taps, core %.0f um2" $logic $with_taps $core_area]
  verdict utilization_floorplan [format "%.1f%%" $logic] \
    [format "%.0f%% +- %.1f point" $utilization_target $utilization_tolerance] \
    [expr {abs($logic - $utilization_target) <= $utilization_tolerance}]
} message]} {
  verdict utilization_floorplan "none" "$utilization_target%" 0
  detail "utilization_floorplan: $message"
}

if {[catch {
  set block [open_block $part_db_file]
  lassign [utilization $block] logic with_taps core_area
  detail [format "partition final: %.1f%% without taps, %.1f%% with taps (reported, not judged)" $logic $with_taps]
} message]} {
  verdict utilization_final "none" "reported only" 0
  detail "utilization_final: $message"
}

# channels
# at the top, the gaps between the four partitions and at both ends of their row
if {[catch {
  set block [open_block $top_db_file]
  set die [$block getDieArea]
  set row [macros_by_x $block khiva_part]
  if {[llength $row] != $copies} {
    error "[llength $row] khiva_part instances in the top, expected $copies"
  }
  set edges [list [um $block [$die xMin]]]
  foreach entry $row {
    lappend edges [lindex $entry 0] [lindex $entry 1]
  }
  lappend edges [um $block [$die xMax]]
  set names [list "west end" {*}[lmap entry $row {lindex $entry 2}] "east end"]
  set widest 0.0
  set where ""
  for {set index 0} {$index < [llength $edges]} {incr index 2} {
    set width [expr {[lindex $edges [expr {$index + 1}]] - [lindex $edges $index]}]
    set between "[lindex $names [expr {$index / 2}]] to [lindex $names [expr {$index / 2 + 1}]]"
    detail [format "top channel %s: %.2f um" $between $width]
    if {$width > $widest} {
      set widest $width
      set where $between
    }
  }
  foreach entry $row {
    if {abs([lindex $entry 3] - [lindex $row 0 3]) > 0.001} {
      error "[lindex $entry 2] stands off the partition row"
    }
  }
  set strip [expr {[um $block [$die yMax]] - [tcl::mathfunc::max {*}[lmap entry $row {lindex $entry 4}]]}]
  detail [format "top north strip: %.2f um (port buffers, not a plain channel)" $strip]
  verdict channels_top [format "%.2f um (%s)" $widest $where] "at most $channel_limit um" [expr {$widest <= $channel_limit}]
} message]} {
  verdict channels_top "none" "at most $channel_limit um" 0
  detail "channels_top: $message"
}

# in the partition, the macro row's ends and the gaps between banks; the bank channels
# hold the banks' registers and are reported only
if {[catch {
  set block [open_block $part_db_file]
  set die [$block getDieArea]
  set row [macros_by_x $block fakeregfile_128x64]
  if {[llength $row] != 8} {
    error "[llength $row] register file macros in the partition, expected 8"
  }
  set plain [list [list "west end" [expr {[lindex $row 0 0] - [um $block [$die xMin]]}]]]
  for {set index 0} {$index + 1 < [llength $row]} {incr index} {
    set width [expr {[lindex $row [expr {$index + 1}] 0] - [lindex $row $index 1]}]
    set between "[lindex $row $index 2] to [lindex $row [expr {$index + 1}] 2]"
    if {$index % 2 == 0} {
      detail [format "partition bank channel %s: %.2f um (holds logic, not counted)" $between $width]
    } elseif {$width > 0.001} {
      lappend plain [list $between $width]
    } else {
      detail "partition $between: abutted"
    }
  }
  lappend plain [list "east end" [expr {[um $block [$die xMax]] - [lindex $row end 1]}]]
  set widest {"" 0.0}
  foreach entry $plain {
    detail [format "partition channel %s: %.2f um" {*}$entry]
    if {[lindex $entry 1] > [lindex $widest 1]} {
      set widest $entry
    }
  }
  verdict channels_partition [format "%.2f um (%s)" [lindex $widest 1] [lindex $widest 0]] "at most $channel_limit um" \
    [expr {[lindex $widest 1] <= $channel_limit}]
} message]} {
  verdict channels_partition "none" "at most $channel_limit um" 0
  detail "channels_partition: $message"
}

# threshold voltage
set levels_counted 0
set total_slvt 0
set total_cells 0
foreach level {khiva_part khiva_oc} path [list $part_db_file $top_db_file] weight [list $copies 1] {
  if {[catch {
    lassign [slvt_count [open_block $path]] slvt cells
    if {!$cells} {
      error "no standard cell in $path"
    }
    set share [expr {100.0 * $slvt / $cells}]
    verdict slvt_$level [format "%.1f%% (%d of %d)" $share $slvt $cells] "at most $slvt_limit%" [expr {$share <= $slvt_limit}]
    incr total_slvt [expr {$weight * $slvt}]
    incr total_cells [expr {$weight * $cells}]
    incr levels_counted
  } message]} {
    verdict slvt_$level "none" "at most $slvt_limit%" 0
    detail "slvt_$level: $message"
  }
}
if {$levels_counted == 2} {
  set share [expr {100.0 * $total_slvt / $total_cells}]
  verdict slvt_both_levels [format "%.1f%% (%d of %d)" $share $total_slvt $total_cells] "at most $slvt_limit%" \
    [expr {$share <= $slvt_limit}]
} else {
  verdict slvt_both_levels "none" "at most $slvt_limit%" 0
}

# static drop
# each level's ir_drop_pct is its worst rail, so their sum bounds every rail's sum
if {[catch {
  set part [read_report $part_report]
  set top [read_report $top_report]
  set part_drop [figure $part ir_drop_pct $part_report]
  set top_drop [figure $top ir_drop_pct $top_report]
  set part_rails [rail_drops $part $part_report]
  set top_rails [rail_drops $top $top_report]
  dict for {rail value} $part_rails {
    if {[dict exists $top_rails $rail]} {
      detail [format "ir %s: partition %.3f%% + top %.3f%% = %.3f%%" $rail $value [dict get $top_rails $rail] \
        [expr {$value + [dict get $top_rails $rail]}]]
    } else {
      detail "ir $rail: no drop of the top's $rail in $top_report"
    }
  }
  set sum [expr {$part_drop + $top_drop}]
  verdict ir_drop_sum [format "%.3f%% (%.3f + %.3f)" $sum $part_drop $top_drop] "at most $ir_limit% per rail" \
    [expr {$sum <= $ir_limit}]
} message]} {
  verdict ir_drop_sum "none" "at most $ir_limit% per rail" 0
  detail "ir_drop_sum: $message"
}

# clock
# no skew limit is set between the levels: the top's tree aims the partitions' flops at the
# top's own, and whether the spread fails a path is judged by the flat slack
proc flat_latencies {path} {
  need_file $path
  set stream [open $path]
  set text [read $stream]
  close $stream
  set found {}
  foreach line [split [string trim $text] "\n"] {
    switch -- [lindex $line 0] {
      latency {
        lassign $line - level low high mean count entry
        dict set found $level [list $low $high $mean $count $entry]
      }
      latency_skipped {
        error "the flat run in $path had ideal clocks, so no latency was measured"
      }
    }
  }
  if {![dict exists $found top]} {
    error "no flop latency in $path"
  }
  return $found
}

if {[catch {
  set flat_report $flat_dir/flat_timing.rpt
  need_file $flat_report
  set stream [open $flat_report]
  set flat_verdict [lindex [split [string trim [read $stream]] "\n"] end]
  close $stream
  if {![regexp {^FLAT (PASS|FAIL)} $flat_verdict]} {
    error "unparsed verdict in $flat_report: $flat_verdict"
  }
  set spreads {}
  foreach corner {SS FF} {
    set key [string tolower $corner]
    set stated_file $part_views/khiva_part.$key.latency.tcl
    need_file $stated_file
    set stream [open $stated_file]
    set text [string trim [read $stream]]
    close $stream
    if {![regexp "^set part_latency\\($key\\) (\[-0-9.\]+)\$" $text -> stated]} {
      error "unparsed latency in $stated_file: $text"
    }
    set found [flat_latencies $flat_dir/$corner.func.result]
    lassign [dict get $found top] top_low top_high top_mean
    detail [format "clock %s top flops: %.1f to %.1f ps, mean %.1f" $corner $top_low $top_high $top_mean]
    set low $top_low
    set high $top_high
    dict for {level values} $found {
      if {$level eq "top"} {
        continue
      }
      lassign $values part_low part_high part_mean count entry
      detail [format "clock %s %s flops: %.1f to %.1f ps, mean %.1f (%+.1f from the top's), own %.1f to %.1f from the clock pin at %.1f" \
        $corner $level $part_low $part_high $part_mean [expr {$part_mean - $top_mean}] \
        [expr {$part_low - $entry}] [expr {$part_high - $entry}] $entry]
      detail [format "clock %s %s own mean %.1f ps against %.1f ps in the partition's view (%+.1f)" \
        $corner $level [expr {$part_mean - $entry}] $stated [expr {$part_mean - $entry - $stated}]]
      set low [expr {min($low, $part_low)}]
      set high [expr {max($high, $part_high)}]
    }
    lappend spreads [format "%s %.1f ps" $corner [expr {$high - $low}]]
  }
  foreach level {khiva_part khiva_oc} path [list $part_report $top_report] {
    if {[catch {
      set report [read_report $path]
      detail [format "clock %s alone (signoff): SS mean %.1f ps, skew %.1f ps over its modes and corners" $level \
        [expr {1000 * [figure $report clock_arrival_clk_func_SS_ns $path]}] [expr {1000 * [figure $report clock_skew_ns $path]}]]
    } message]} {
      detail "clock $level alone: $message"
    }
  }
  verdict clock_flat_spread [join $spreads ", "] "none set; judged by flat slack" [string match "FLAT PASS*" $flat_verdict]
  detail "flat timing: $flat_verdict"
} message]} {
  verdict clock_flat_spread "none" "none set; judged by flat slack" 0
  detail "clock_flat_spread: $message"
}

# report
file mkdir $out_dir
set stream [open $out_dir/targets.rpt w]
foreach handle [list stdout $stream] {
  puts $handle [format "%-26s %-34s %-36s %s" target figure limit verdict]
  foreach line $lines {
    puts $handle $line
  }
  foreach line $details {
    puts $handle $line
  }
  if {[llength $failures]} {
    puts $handle "TARGETS FAIL: [join $failures {, }]"
  } else {
    puts $handle "TARGETS PASS"
  }
}
close $stream
exit [expr {[llength $failures] > 0}]
