# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# fakeregfile_128x64 ships a typical view only, so it carries 10% instead of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# write_timing_model counts an input's driving cell into every arc of the view, the clock's too.
# The session that writes the views for the top sets ::skip_driving_cell to leave it out.
if {!([info exists ::skip_driving_cell] && $::skip_driving_cell)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# budgets count from the mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# commands and reset from the top centre, 110 ps clock-to-output and 250 ps for up to 350 um of
# buffered M7 and the fan-out to four partitions
set commands [get_ports {rd_* disp_* wr_* hold_* rst_n}]
set_input_delay {*}$core_clock -max 360 $commands
set_input_delay {*}$core_clock -min 0 $commands

# uniform broadcast, 240 ps derated macro clock-to-output and 200 ps of wire
set_input_delay {*}$core_clock -max 440 [get_ports uni_*]
set_input_delay {*}$core_clock -min 0 [get_ports uni_*]

# exchange, 110 ps clock-to-output and 250 ps of wire in, 250 ps of wire and 50 ps of setup out
set_input_delay {*}$core_clock -max 360 [get_ports xchg_ret_*]
set_input_delay {*}$core_clock -min 0 [get_ports xchg_ret_*]
set_output_delay {*}$core_clock -max 300 [get_ports xchg_out_data*]
set_output_delay {*}$core_clock -min 0 [get_ports xchg_out_data*]

# north edge, the top port budgets and about 40 ps through the strip's port buffers
set_input_delay {*}$core_clock -max 540 [get_ports wb_*]
set_input_delay {*}$core_clock -min 0 [get_ports wb_*]
set_output_delay {*}$core_clock -max 390 [get_ports opd_data*]
set_output_delay {*}$core_clock -min 0 [get_ports opd_data*]
