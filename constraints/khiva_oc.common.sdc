# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# fakeram_256x64 ships a typical view only, so it carries 10% instead of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets count from the mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]
set core_period [get_property [get_clocks clk] period]
set apb_period [get_property [get_clocks pclk] period]

# issue
set_input_delay {*}$core_clock -max 400 [get_ports {iss_valid iss_pair*}]
set_input_delay {*}$core_clock -min 0 [get_ports {iss_valid iss_pair*}]
set_output_delay {*}$core_clock -max 400 [get_ports iss_ready]
set_output_delay {*}$core_clock -min 0 [get_ports iss_ready]

# apb, half the pclk period on each side
set apb_inputs [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay {*}$apb_clock -max [expr {0.5 * $apb_period}] $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max [expr {0.5 * $apb_period}] $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# operands
set_output_delay {*}$core_clock -max 350 [get_ports opd_*]
set_output_delay {*}$core_clock -min 0 [get_ports opd_*]

# results
set_input_delay {*}$core_clock -max 500 [get_ports wb_*]
set_input_delay {*}$core_clock -min 0 [get_ports wb_*]

# load return
set_input_delay {*}$core_clock -max 400 [get_ports ldret_in_*]
set_input_delay {*}$core_clock -min 0 [get_ports ldret_in_*]
set_output_delay {*}$core_clock -max 400 [get_ports ldret_out_*]
set_output_delay {*}$core_clock -min 0 [get_ports ldret_out_*]

# resets, timed by their max delay below, so their input delay needs no reference pin
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# rst_n and presetn are asynchronous and drive only the clears of reset synchronizers, which assert
# at once and release on the second edge. Their paths are bounded to one clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# removal is not checked at the synchronizers' clears, because each synchronizer releases on its
# own clock. Any other path from a reset port keeps its hold check, so that it is found.
set reset_clears [get_pins {u_rst_sync/*/RESETN u_prst_sync/*/RESETN u_apb_regs/u_core_sync/*/RESETN}]
set_false_path -hold -from [get_ports {rst_n presetn}] -to $reset_clears

# clock crossings. Scan inputs are left out, because in shift both clocks come from the tester in
# phase and a chain link between the domains must keep its setup and hold checks. Scan enables are
# left out too, because scan_en is held in both modes and the flow's free scan_en has its own
# multicycle, which a maximum delay here would override.
proc crossing_endpoints {from to} {
  set endpoints {}
  set synchronized 0
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [$path pin]
    if {[get_property $pin lib_pin_name] in {SI SE}} {
      continue
    }
    lappend endpoints $pin
    if {[string match *u_*sync* [get_full_name $pin]]} {
      incr synchronized
    }
  }
  if {!$synchronized} {
    error "no path from $from to $to ends in a u_*sync* synchronizer"
  }
  return $endpoints
}
set crossing_to_core [crossing_endpoints pclk clk]
set crossing_to_apb [crossing_endpoints clk pclk]

# pclk to clk is a four-phase request and acknowledge, each through a two-flop synchronizer
# (oc_sync). The address and data it qualifies are held while the request is high and are captured
# at least two clk edges after they settle. Every functional path from pclk to clk is bounded to one
# clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to $crossing_to_core
# hold is not checked across the asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to $crossing_to_core

# clk to pclk carries the acknowledge, the ready flag and the read data they qualify, bounded the
# same way
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $crossing_to_apb
# hold is not checked across the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to $crossing_to_apb
