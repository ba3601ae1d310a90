source [file dirname [info script]]/open.tcl

# write_timing_model sets the derates aside and times every input with an
# ideal edge into a scalar check, so the routed views' setup and hold values
# left out 5% of the paths behind each input and the slower edges that the
# top delivers. FL8 read -53.9 ps from disp_entry[1] into u_part3 where S18
# read -0.0 ps on the views (103.9 ps transition at that pin). Each input's
# checks are timed again in the routed design with the derates, no
# uncertainty (the top adds its own) and input transitions of 20, 100 and
# 300 ps, and written over the view's scalars as tables of that transition.
# The clock pin keeps an ideal edge, as in the view's other arcs.
set corner $::env(CORNER)
set lib_file $::env(VIEW_DIR)/$design.$corner.lib
open_database $::env(IN_DB) [list $corner]
set ::skip_driving_cell 1
read_constraints 0
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF)

set core_clock [get_clocks clk]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# every input that the view checks at the clock edge, of the one clock
# that its checks name (pclk for the top's APB inputs) or else of clk
set handle [open $lib_file]
set lines [split [read $handle] "\n"]
close $handle
set related [dict create]
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"\s*;} $line -> clock_pin]} {
    if {![dict exists $related $pin] || $clock_pin ni [dict get $related $pin]} {
      dict lappend related $pin $clock_pin
    }
  }
}
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] $clock
  }
}
set inputs {}
set input_clock [dict create]
set by_clock [dict create]
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {![dict exists $related $name]} {
    continue
  }
  lappend inputs $port
  set clock $core_clock
  if {[llength [dict get $related $name]] == 1
      && [dict exists $clock_of [dict get $related $name]]} {
    set clock [dict get $clock_of [dict get $related $name]]
  }
  dict set input_clock $name $clock
  dict lappend by_clock [get_name $clock] $port
}
dict for {clock_name ports} $by_clock {
  set_input_delay -clock [get_clocks $clock_name] -max 0 $ports
  set_input_delay -clock [get_clocks $clock_name] -min 0 $ports
}
set transitions {20 100 300}

# setup is the period less the slack from an input at the clock edge, hold
# the negated hold slack
set checks [dict create]
foreach transition $transitions {
  set_input_transition $transition $inputs
  foreach port $inputs {
    set name [get_full_name $port]
    set period [get_property [dict get $input_clock $name] period]
    foreach edge {rise fall} {
      set setup_slack [get_property $port slack_max_$edge]
      set hold_slack [get_property $port slack_min_$edge]
      if {$setup_slack ne "" && $setup_slack ne "INF" && abs($setup_slack) < 1e6} {
        dict lappend checks "$name setup_rising $edge" [format %.5f [expr {$period - $setup_slack}]]
      }
      if {$hold_slack ne "" && $hold_slack ne "INF" && abs($hold_slack) < 1e6} {
        dict lappend checks "$name hold_rising $edge" [format %.5f [expr {-$hold_slack}]]
      }
    }
  }
}

# An input with checks to two clocks, or whose paths end under a
# set_max_delay (the top's resets), keeps the view's scalars, since the
# period less a slack is no check there.
foreach port $inputs {
  set name [get_full_name $port]
  set bounded [expr {[llength [dict get $related $name]] > 1}]
  foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 1] {
    if {[$path_end is_path_delay]} {
      set bounded 1
    }
  }
  if {$bounded} {
    foreach key [dict keys $checks] {
      if {[lindex $key 0] eq $name} {
        dict unset checks $key
      }
    }
  }
}

# tables in place of the view's scalars, under a template of its own
set template input_transition_3
set index [join $transitions ", "]
set pin ""
set type ""
set replaced 0
set largest 0.0
set largest_at ""
set output {}
foreach line $lines {
  if {[regexp {^\s*library\s*\(} $line]} {
    lappend output $line "  lu_table_template($template) \{" \
      "    variable_1 : constrained_pin_transition;" \
      "    index_1(\"$index\");" "  \}"
    continue
  }
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
  } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)(.*)$} $line -> indent edge rest]
            && [dict exists $checks "$pin $type $edge"]
            && [llength [dict get $checks "$pin $type $edge"]] == [llength $transitions]} {
    set line "$indent${edge}_constraint($template)$rest"
    set values [dict get $checks "$pin $type $edge"]
  } elseif {[regexp {^(\s*)values\("([-0-9.eE+]+)"\);} $line -> indent old]
            && [dict exists $checks "$pin $type $edge"] && [info exists values]} {
    lappend output "${indent}index_1(\"$index\");"
    set line "${indent}values(\"[join $values ", "]\");"
    incr replaced
    set change [expr {[lindex $values 1] - $old}]
    if {abs($change) > abs($largest)} {
      set largest $change
      set largest_at "$pin $type $edge"
    }
    unset values
  }
  lappend output $line
}
if {$replaced == 0 || [lsearch $output "*lu_table_template($template)*"] < 0} {
  utl::error FLW 100 "no setup or hold value of $lib_file was timed again"
}
set handle [open $lib_file w]
puts -nonewline $handle [join $output "\n"]
close $handle
utl::info FLW 101 [format "%d checks of %s timed again, largest change at 100 ps %+.1f ps at %s" \
  $replaced [file tail $lib_file] $largest $largest_at]
