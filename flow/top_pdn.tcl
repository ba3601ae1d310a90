add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 straps outside the partitions, M7 straps over everything,
# and the M8 and M9 mesh that stands in for the core grid's bumps
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the deck wants 45 nm between V6 cuts, pdngen's default arrays give 34
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions, joined by the M7 straps on their M6 supply pins
# The M5 straps end 2.5 um below the partitions' south edges, so that a wire
# to a partition pin in line with a strap can step round its end, and none
# run in the strip above the partitions, where the north ports lie straight
# above their partition pins. The band under them has no rows, and the
# strip's rails are fed from the channels (see the floorplan).
define_pdn_grid -name partition -voltage_domains CORE -macro -cells khiva_part \
  -orient {R0} -halo [list 0.5 $south_gap 0.5 [expr {$die_height - $part_top}]]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# uniform macros
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
