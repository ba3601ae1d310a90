source [file dirname [info script]]/../flow/open.tcl

open_database $::env(IN_DB)
read_constraints
estimate_parasitics -placement

# ports by bus name, cells by their unit; repair buffers at the level are
# left out of the sequence
proc unit_of {name} {
  set slash [string first / $name]
  if {$slash < 0} {
    regsub {\[[0-9]+\]$} $name {} bus
    return "port $bus"
  }
  set unit [string range $name 0 [expr {$slash - 1}]]
  if {[string first / $name [expr {$slash + 1}]] < 0 && [regexp {^(input|output|clone|rebuffer|split|wire|load_slew|max_length|hold)[0-9]+$} $unit]} {
    return ""
  }
  return $unit
}

proc path_pins {path_end} {
  set pins [[$path_end path] pins]
  if {[lindex $pins 0] eq [$path_end pin]} {
    set pins [lreverse $pins]
  }
  return $pins
}

proc units_along {pins} {
  set units {}
  foreach pin $pins {
    set unit [unit_of [get_full_name $pin]]
    if {$unit ne "" && [lindex $units end] ne $unit} {
      lappend units $unit
    }
  }
  return $units
}

set limit [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 2000}]
set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count $limit -endpoint_path_count 1 -slack_max 0]
array set worst {}
array set count {}
foreach path $ends {
  set slack [sta::time_sta_ui [$path slack]]
  set pins [path_pins $path]
  set key [join [units_along $pins] " > "]
  if {![info exists count($key)]} {
    set count($key) 0
    set worst($key) $slack
    set example($key) "[get_full_name [lindex $pins 0]] -> [get_full_name [lindex $pins end]]"
  }
  incr count($key)
  set worst($key) [expr {min($worst($key), $slack)}]
}

set rows {}
foreach key [array names count] {
  lappend rows [list $worst($key) $count($key) $key $example($key)]
}
puts [format "%9s %6s  %s" "worst ps" paths "units along the path / example"]
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack number units sample
  puts [format "%9.1f %6d  %s" $slack $number $units]
  puts [format "%16s  %s" "" $sample]
}
