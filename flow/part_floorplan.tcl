source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/pins.tcl

read_physical
read_views
read_verilog $::env(NETLIST)
link_design $design
set_dont_use $dont_use_cells
read_constraints
set block [ord::get_db_block]
suppress_message PPL 70

# size from the measured area
# the partition is 135 um wide, set by the macro row and the north pins;
# the height gives 48% utilization with every flop already a scan flop
set core_width 135.0
set utilization 0.48
set row_height 0.27
set cell_area [scan_cell_area $block]
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set core_height [expr {($cell_area + $macro_area) / $utilization / $core_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
utl::report "floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, core $core_width x [format %.2f $core_height] um"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
source $platform_dir/openRoad/make_tracks.tcl

# rows keep 1.08 um from the north and south edges, so the pins keep clear
# of the outer rails and the straps reach every rail
set pin_strip 1.08
foreach row [$block getRows] {
  set y [ord::dbu_to_microns [lindex [$row getOrigin] 1]]
  if {$y < $pin_strip || $y + $row_height > $core_height - $pin_strip} {
    odb::dbRow_destroy $row
  }
}

# macro row
# each bank is a mirrored west macro (pins east), a channel for the bank's
# read and write registers, and an east macro (pins west); banks stand back
# to back and the row is centred on the south edge
set site_width 0.054
set bank_channel [expr {14.0 + 0.04}]
set macro_width 8.36
set bank_width [expr {2 * $macro_width + $bank_channel}]
set row_x [expr {floor(($core_width - 4 * $bank_width) / 2.0 / $site_width) * $site_width}]
set channels {}
foreach inst [get_cells -hierarchical u_bank*/u_sram_*/u_macro] {
  set name [get_full_name $inst]
  regexp {u_bank(\d+)/u_sram_(lo|hi)/u_macro} $name -> bank half
  set bank_x [expr {$row_x + $bank * $bank_width}]
  if {$half eq "lo"} {
    place_macro -macro_name $name -location [list $bank_x 0] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$bank_x + $macro_width + $bank_channel}] 0] -orientation R0
  }
}
for {set bank 0} {$bank < 4} {incr bank} {
  set bank_x [expr {$row_x + $bank * $bank_width}]
  lappend channels [list [expr {$bank_x + $macro_width}] [expr {$bank_x + $macro_width + $bank_channel}]]
}

# keep-out around the macros
set halo 1.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block \
      [expr {[$box xMin] - [ord::microns_to_dbu $halo]}] [$box yMin] \
      [expr {[$box xMax] + [ord::microns_to_dbu $halo]}] [expr {[$box yMax] + [ord::microns_to_dbu $halo]}]]
  }
}

# north pins
# lane by lane in the top's operand order: six operands of 32 bits, then the
# two results and their mask bits; wb_valid sits at the centre
set north {}
for {set lane 0} {$lane < 4} {incr lane} {
  for {set source 0} {$source < 6} {incr source} {
    lappend north {*}[bus_slice opd_data [expr {$source * 4 + $lane}] 24]
  }
  for {set slot 0} {$slot < 2} {incr slot} {
    lappend north {*}[bus_slice wb_data [expr {$slot * 4 + $lane}] 8]
    lappend north "wb_mask\[[expr {$slot * 4 + $lane}]\]"
  }
  if {$lane == 1} {
    lappend north {*}[bus_bits wb_valid]
  }
}
place_edge_pins $north 1.0 [expr {$core_width - 1.0}] north {M5 M3}

# south pins in the bank channels
# each channel takes its own bank's commands and its lane of the exchange and
# uniform data; the clock sits in the middle of bank 1's channel
set south {{} {} {} {}}
for {set bank 0} {$bank < 4} {incr bank} {
  set names {}
  foreach bus {rd_valid rd_row rd_entry rd_source rd_exchange wr_valid wr_row wr_select hold_load hold_select} {
    lappend names {*}[bus_slice $bus $bank 4]
  }
  foreach bus {xchg_out_data xchg_ret_data uni_data} {
    lappend names {*}[bus_slice $bus $bank 4]
  }
  foreach bus {scan_in scan_out} {
    lappend names {*}[bus_slice $bus $bank 4]
  }
  lset south $bank $names
}
lset south 0 [concat [lindex $south 0] [bus_bits uni_valid] [bus_bits uni_entry] [bus_bits uni_source] [bus_bits uni_half]]
lset south 2 [concat [lindex $south 2] [bus_bits disp_valid] [bus_bits disp_entry] [bus_bits disp_zero] [bus_bits disp_swizzle]]
lset south 3 [concat [lindex $south 3] [bus_bits xchg_ret_valid] [bus_bits xchg_ret_entry] [bus_bits xchg_ret_source] [bus_bits scan_en]]
set names [lindex $south 1]
set middle [expr {[llength $names] / 2}]
lset south 1 [concat [lrange $names 0 [expr {$middle - 1}]] [list clk rst_n] [lrange $names $middle end]]

set placed 0
for {set bank 0} {$bank < 4} {incr bank} {
  lassign [lindex $channels $bank] x0 x1
  place_edge_pins [lindex $south $bank] [expr {$x0 + $halo}] [expr {$x1 - $halo}] south {M5 M3}
  incr placed [llength [lindex $south $bank]]
}
incr placed [llength $north]
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 11 "$placed pins placed of [llength [$block getBTerms]]"
}

# taps and rows beside the macros
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

source [file dirname [info script]]/part_pdn.tcl

# scan flops
swap_scan_flops $block
global_connect

write_stage 2_floorplan
source [file dirname [info script]]/report.tcl
report_stage 2_floorplan
