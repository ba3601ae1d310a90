source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/report.tcl

open_database $::env(IN_DB)
read_constraints
set block [ord::get_db_block]

# the pins are placed from the data flow in the floorplan, so the placer
# counts them; without them (G17 and before) operand registers sat up to
# 100 um from their pins (opd_data[539] at -153 ps). With the pins, the
# timing-driven mode diverged in the bank channels (GPL-0305), so this
# placement is driven by wire length and routability, and repair takes the
# timing after it.
build_fences $block 0
global_placement -density 0.62 -pad_left 1 -pad_right 1 \
  -routability_driven
remove_fences $block

# bank cells into their own channel
# the placer spreads the banks' cells over all four channels, so each cell
# is moved across to its own bank's channel at its height, where the fences
# of the later legalizations hold it
if {$design eq "khiva_part"} {
  set margin [ord::microns_to_dbu 1.5]
  foreach inst [$block getInsts] {
    if {![regexp {^u_bank(\d)/} [$inst getName] -> bank] || [[$inst getMaster] isBlock]} {
      continue
    }
    set west [[[$block findInst u_bank$bank/u_sram_lo/u_macro] getBBox] xMax]
    set east [[[$block findInst u_bank$bank/u_sram_hi/u_macro] getBBox] xMin]
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, $west + $margin), $east - $margin - [[$inst getMaster] getWidth])}]
    $inst setLocation $x $y
  }
}

# scan chains by location
if {$design eq "khiva_part"} {
  stitch_scan_chains $block 8 {clk} 1000
} else {
  stitch_scan_chains $block 6 {clk pclk} 1000
  connect_partition_chains $block 4 8 6
}

write_stage 3_gpl
run_checks $out_dir/reports/3_gpl.checks.txt
report_stage 3_gpl
