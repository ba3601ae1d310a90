# clock, from the tester at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# scan_en is held high for the whole shift, which selects scan_in on every scan flop and the test
# enable on every clock gate. Note that OpenSTA with the kit's ICG view then passes no rising edge
# through the gates, so a plain session reports the gated registers as unconstrained.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] khiva_part.common.sdc]

# scan, the top's 2500 ps outside and up to 500 ps across the top to the partition pins
set_input_delay {*}$core_clock 0 [get_ports scan_en]
set_input_delay {*}$core_clock -max 3000 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 3000 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
