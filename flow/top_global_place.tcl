source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/report.tcl

open_database $::env(IN_DB)
read_constraints
set block [ord::get_db_block]

# unit regions
# each unit is held to its region while the placer runs, and the regions
# are removed before the database is written, as the partition's fences are
proc add_region {block name box pattern} {
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      $group addInst $inst
    }
  }
  utl::report [format "region %s: %d cells in %.1f %.1f %.1f %.1f" $name [llength [$group getInsts]] {*}$box]
}

set row_height 0.27
set halo 1.0
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_south [ord::dbu_to_microns [$core yMin]]
set first_row [tcl::mathfunc::min {*}[lmap row [$block getRows] {ord::dbu_to_microns [lindex [$row getOrigin] 1]}]]
set part_boxes [lmap name [lsort [lmap inst [get_cells u_part*] {get_full_name $inst}]] {[$block findInst $name] getBBox}]
set row_west [ord::dbu_to_microns [[lindex $part_boxes 0] xMin]]
set row_east [ord::dbu_to_microns [[lindex $part_boxes end] xMax]]
set row_south [ord::dbu_to_microns [[lindex $part_boxes 0] yMin]]
set sram_west [[$block findInst u_uniform/u_sram0/u_macro] getBBox]
set sram_east [[$block findInst u_uniform/u_sram1/u_macro] getBBox]

# load-return stations in strips of eight rows across the partition row's
# width, station 1 on the south edge and station 2 under the partitions, so
# that each bit runs straight north from its ldret_in_ pin to its ldret_out_
# pin above it
set strip [expr {8 * $row_height}]
set station1_top [expr {$first_row + $strip}]
set station2_top [expr {$first_row + floor(($row_south - $halo - $first_row) / $row_height) * $row_height}]
set station2_bottom [expr {$station2_top - $strip}]
add_region $block station1 [list $row_west $first_row $row_east $station1_top] {^u_ldret_station1/}
add_region $block station2 [list $row_west $station2_bottom $row_east $station2_top] {^u_ldret_station2/}

# scheduler, exchange and write-back selection at the centre, around the
# uniform macros and up to station 2
set reach 60.0
set centre_west [expr {[ord::dbu_to_microns [$sram_west xMin]] - $reach}]
set centre_east [expr {[ord::dbu_to_microns [$sram_east xMax]] + $reach}]
set centre_south [expr {[ord::dbu_to_microns [$sram_west yMin]] - 15.0}]
add_region $block centre [list $centre_west $centre_south $centre_east $station2_bottom] \
  {^u_(bank_sched|exchange|wb_select|uniform)/}

# issue and APB at the west edge beside their pins
set west_width 50.0
add_region $block west [list $core_west $station1_top [expr {$core_west + $west_width}] $station2_bottom] \
  {^u_(issue|apb_regs|prst_sync)/}

# the halos come off while the placer runs, because it counts every
# blockage against each region wherever it lies and then diverges
set halos {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend halos [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}

# the ports count in the wire length, so that the stations line up under
# their pins and issue and APB face theirs; the timing-driven passes keep
# none of their buffers, which would have no supply here, and the resize
# stage buffers the nets instead
# At a density of 0.62 the centre's exchange packed into a block of about
# 45 by 40 um, its global route cells ran at 90 to 100% usage (GT3), and the
# detailed route still had 8,795 markers after four iterations, most of
# them on M2 to M4 (DT3). The top has room to spare, so it is placed at the
# partition's density.
global_placement -density 0.50 -pad_left 1 -pad_right 1 \
  -timing_driven -routability_driven -keep_resize_below_overflow 0
remove_fences $block
foreach box $halos {
  odb::dbBlockage_create $block {*}$box
}

# scan chains by clock gate and location, then through the partitions
stitch_scan_chains $block 6 {clk pclk} 1000 1
connect_partition_chains $block 4 8 6

# the constraints time scan bit 5 against pclk
set domains [scan_domains $block {clk pclk}]
foreach iterm [[[$block findBTerm {scan_out[5]}] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set last_flop [[$iterm getInst] getName]
  }
}
if {![info exists last_flop] || [dict get $domains $last_flop] ne "pclk"} {
  utl::error FLW 14 "scan_out\[5\] does not end the pclk chain"
}

# repeaters on the broadcast nets
# every net from a top cell to partition pins, and every read net of the
# uniform macros, whose pins have no load limit, gets a repeater at least
# every 150 um, about the shortest span at which the resizer's buffers add no
# delay (it warns below 151 um). Without it one driver ran up to 168 fF of
# wire to a far partition at global route (uni_data to u_part3 691.5 ps,
# wr_select to u_part0 142.8 ps with 427 ps of slew at the pin).
estimate_parasitics -placement
set broadcast {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set to_partition 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    } elseif {[[[$iterm getInst] getMaster] getName] eq "khiva_part"} {
      set to_partition 1
    }
  }
  if {$driver eq ""} {
    continue
  }
  if {[$driver getName] eq "fakeram_256x64" || ($to_partition && ![$driver isBlock])} {
    dict set broadcast [$net getName] 1
  }
}
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $broadcast [$net getName]]} {
    lappend held [get_nets [$net getName]]
  }
}
set_dont_touch $held
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 150
unset_dont_touch $held
global_connect
utl::info FLW 67 "broadcast: [dict size $broadcast] nets with repeaters"

write_stage 3_gpl
run_checks $out_dir/reports/3_gpl.checks.txt
report_stage 3_gpl
