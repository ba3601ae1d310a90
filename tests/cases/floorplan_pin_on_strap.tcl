# the first south pin on M5 is moved onto the track of the M5 strap nearest to it, so the
# floorplan check must exit with 1 after this failure:
#   FLOORPLAN FAIL: pin <name> is in line with a M5 strap at x <x> um
# usage: FLOORPLAN_DB=build/khiva_part/3_gpl.odb openroad -no_splash -exit tests/cases/floorplan_pin_on_strap.tcl

read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set layer [[ord::get_db] getTech]
set layer [$layer findLayer M5]

set pin ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  if {[$box yMin] == 0 && [$box getTechLayer] eq $layer} {
    set pin $bpin
    break
  }
}

set strap_x ""
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] eq $layer && [$shape yMin] < [ord::microns_to_dbu 2.0]} {
        set strap_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        break
      }
    }
    if {$strap_x ne ""} {
      break
    }
  }
  if {$strap_x ne ""} {
    break
  }
}

set box [lindex [$pin getBoxes] 0]
set half [expr {([$box xMax] - [$box xMin]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$strap_x - $half}] 0 [expr {$strap_x + $half}] [ord::microns_to_dbu 0.2]

set ::floorplan_level khiva_part
source [file join [file dirname [info script]] .. .. scripts check_floorplan.tcl]
