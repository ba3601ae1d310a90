# the westmost macro is lifted 0.5 um off the south edge and stays inside its keep-out, so the
# floorplan check must exit with 1 after exactly this failure:
#   FLOORPLAN FAIL: macro <name> stands 0.50 um off the south edge
# usage: FLOORPLAN_DB=build/khiva_part/3_gpl.odb openroad -no_splash -exit tests/cases/floorplan_macro_lifted.tcl

read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]

set west ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ($west eq "" || [[$inst getBBox] xMin] < [[$west getBBox] xMin])} {
    set west $inst
  }
}
lassign [$west getLocation] x y
$west setPlacementStatus PLACED
$west setLocation $x [expr {$y + [ord::microns_to_dbu 0.5]}]

set ::floorplan_level khiva_part
source [file join [file dirname [info script]] .. .. scripts check_floorplan.tcl]
