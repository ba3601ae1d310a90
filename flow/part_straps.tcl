source [file dirname [info script]]/open.tcl

open_database $::env(IN_DB)

# register file straps
# A register file's M4 rails meet the floorplan's grid only under its
# M5 straps, one pair a macro, and the static drop there was 0.79% (X6).
# Straps every 1.8 um fix that, but the partition's inputs cross the macro
# row in the band along its south edge: with straps there too, global routing
# overflowed by 788 (G23). The straps therefore stop 8 um above each macro's
# lower edge, held off by M5 blockages that exist only while pdngen runs.
# In the floorplan the same straps moved the placement and pins (P6), so they
# are added here, on the clock tree database.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set band [ord::microns_to_dbu 8.0]
set reach [ord::microns_to_dbu 2.0]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  lappend keepouts [odb::dbObstruction_create $block $m5 \
    [expr {[$box xMin] - $reach}] [$box yMin] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMin] + $band}]]
}
if {[llength $keepouts] != 8} {
  utl::error FLW 86 "[llength $keepouts] register file macros, 8 expected"
}

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

write_stage 7_straps
