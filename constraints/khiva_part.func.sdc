# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# the flow sets ::scan_enable_free to leave scan_en switching, so that placement and hold repair
# also see the shift paths
if {!([info exists ::scan_enable_free] && $::scan_enable_free)} {
  # scan_en is tied low in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] khiva_part.common.sdc]

# scan_in and scan_out carry no functional data; they get the issue ports' 400 ps so that
# every path stays timed to clk
set_input_delay {*}$core_clock -max 400 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_clock -max 400 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
