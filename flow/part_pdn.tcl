add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 straps
# An offset places the centre of a pair's first strap. The top M6 pair
# stands its own spacing below the north edge, in the north pin strip, and
# the pairs below it stop above the south pin strip: from a fixed offset of
# 0.513 um the 114.21 um core left its last VDD strap 4.4 um below the top
# row, where the static drop on VDD was 0.556% (S23), and a strap in the
# south pin strip overflowed M5 at global route there, where the pins over
# the macros need M6 for their first jog (D6).
set strap_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pair [expr {2 * $m6_width + $m6_spacing}]
set m6_top [expr {$core_height - $m6_spacing - $m6_pair}]
set m6_pairs [expr {int(floor(($m6_top - $pin_strip) / $strap_pitch)) + 1}]
set m6_offset [expr {$m6_top - ($m6_pairs - 1) * $strap_pitch + $m6_width / 2.0}]

# M5 straps
# Six M5 pitches make one bank, so every bank channel holds three pairs, the
# middle one on the channel's centre line. At 5.4 um the 33.64 um bank left
# two pairs in bank 2's channel, whose ends were then fed from 4 to 5 um away
# (D6), and a pair in a register file's halo meets no rail.
set m5_width 0.12
set m5_pitch [expr {floor($bank_width / 6.0 / 0.004) * 0.004}]
set m5_centre [expr {$row_x + $macro_width + $bank_channel / 2.0}]
set m5_offset [expr {fmod($m5_centre - (2 * $m5_width + 0.072) / 2.0 + $m5_width / 2.0, $m5_pitch)}]
utl::report [format "straps: M5 pitch %.3f um, offset %.3f um; M6 offset %.3f um, %d pairs" \
  $m5_pitch $m5_offset $m6_offset $m6_pairs]

# rails and straps, supply pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $strap_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# register file macros
# their M4 rails join the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
