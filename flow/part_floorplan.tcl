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

# synthesis buffers
# their trees know nothing of placement: in G19 one bank's exchange enable
# ran through three of them, each driving ten loads over 100 um, to -158.7 ps
# at global route, so repair builds the trees from the placed loads instead
remove_buffers

# size from the measured area, without the synthesis buffers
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
# the channels take the width that the row leaves, 16.92 um (470 M3
# tracks), because the 14.04 um channels of G7 overflowed at global route
set bank_channel 16.92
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

# taps and rows beside the macros
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# the supply grid goes in before the pins, which keep off its straps
source [file dirname [info script]]/part_pdn.tcl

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

# south pins
# each bank takes its own commands and its lane of the exchange and uniform
# data; the clock sits in the middle of bank 1's channel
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
set names [lindex $south 1]
set middle [expr {[llength $names] / 2}]
lset south 1 [concat [lrange $names 0 [expr {$middle - 1}]] [list clk rst_n] [lrange $names $middle end]]
set shared {}
foreach bus {uni_valid uni_entry uni_source uni_half disp_valid disp_entry disp_zero disp_swizzle scan_en} {
  lappend shared {*}[bus_bits $bus]
}

# The exchange return's entry and source select every lane's output
# registers, so their pins end bank 1's list, at the centre of the south
# edge. At the east end (S23) the select crossed the whole width and missed
# setup by 60.9 ps.
set centre {}
foreach bus {xchg_ret_valid xchg_ret_entry xchg_ret_source} {
  lappend centre {*}[bus_bits $bus]
}

# a bank's command pins go in its channel, beside the registers they feed;
# pins for the logic above the row go over the macros on M5, above their
# obstructions, so that only the banks' own nets use the channels
proc feeds_bank {name bank} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[string match "u_bank$bank/*" [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

set in_channel {}
set over_macros {}
for {set bank 0} {$bank < 4} {incr bank} {
  set channel_names {}
  set macro_names {}
  foreach name [lindex $south $bank] {
    if {$name in {clk rst_n} || [feeds_bank $name $bank]} {
      lappend channel_names $name
    } else {
      lappend macro_names $name
    }
  }
  lappend in_channel $channel_names
  lappend over_macros $macro_names
}

# the shared control buses fill the banks up to an even share, in bus order,
# because the M5 tracks at the edge over one bank's macros hold about one pin
# per two tracks (G12 overflowed there with 158 pins over bank 2)
set total [expr {[llength $shared] + [llength $centre]}]
foreach names $over_macros {
  incr total [llength $names]
}
set share [expr {($total + 3) / 4}]
set next 0
for {set bank 0} {$bank < 4} {incr bank} {
  set names [lindex $over_macros $bank]
  set tail [expr {$bank == 1 ? $centre : {}}]
  set count [expr {max(0, $share - [llength $names] - [llength $tail])}]
  lset over_macros $bank [concat $names [lrange $shared $next [expr {$next + $count - 1}]] $tail]
  incr next $count
}
if {$next < [llength $shared]} {
  utl::error FLW 12 "[expr {[llength $shared] - $next}] shared south pins left unplaced"
}

set placed 0
for {set bank 0} {$bank < 4} {incr bank} {
  lassign [lindex $channels $bank] x0 x1
  set channel_names [lindex $in_channel $bank]
  set macro_names [lindex $over_macros $bank]
  place_edge_pins $channel_names [expr {$x0 + $halo}] [expr {$x1 - $halo}] south {M5 M3}
  set bank_x [expr {$row_x + $bank * $bank_width}]
  set half [expr {[llength $macro_names] / 2}]
  place_edge_pins [lrange $macro_names 0 [expr {$half - 1}]] [expr {$bank_x + 0.5}] [expr {$bank_x + $macro_width - 0.5}] south {M5}
  place_edge_pins [lrange $macro_names $half end] [expr {$x1 + 0.5}] [expr {$x1 + $macro_width - 0.5}] south {M5}
  utl::report "bank $bank: [llength $channel_names] pins in the channel, [llength $macro_names] over the macros"
  incr placed [expr {[llength $channel_names] + [llength $macro_names]}]
}
incr placed [llength $north]
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
if {$placed != $signal_pins} {
  utl::error FLW 11 "$placed pins placed of $signal_pins"
}

# scan flops
swap_scan_flops $block
global_connect

write_stage 2_floorplan
source [file dirname [info script]]/report.tcl
report_stage 2_floorplan
