source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/pins.tcl

# y ranges of a layer's supply straps that end within 2 um of the west or
# east edge at x, for pins on that edge; each is widened by 2 um and one
# track on each side, because the floorplan check counts a pin within 2 um
# of a strap of its layer as blocked
proc strap_bands {layer_name x} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set margin [expr {2.0 + [ord::dbu_to_microns [$layer getPitch]]}]
  set reach [ord::microns_to_dbu 2.0]
  set x [ord::microns_to_dbu $x]
  set bands {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer || [$box xMin] > $x + $reach || [$box xMax] < $x - $reach} {
          continue
        }
        lappend bands [list [expr {[ord::dbu_to_microns [$box yMin]] - $margin}] \
          [expr {[ord::dbu_to_microns [$box yMax]] + $margin}]]
      }
    }
  }
  return $bands
}

read_physical
read_views
read_verilog $::env(NETLIST)
link_design $design
set_dont_use $dont_use_cells
read_constraints
set block [ord::get_db_block]
suppress_message PPL 70

# outline
# four partitions in one row under the north edge, with 8 um channels between
# them and at both ends and a 5 um strip above them for the north ports' wires
set channel 8.0
set strip 5.0
set die_height 232.2
set row_height 0.27
set partitions [lsort [get_cells u_part*]]
set part_master [[$block findInst [get_full_name [lindex $partitions 0]]] getMaster]
set part_width [ord::dbu_to_microns [$part_master getWidth]]
set part_height [ord::dbu_to_microns [$part_master getHeight]]
set die_width [expr {4 * $part_width + 5 * $channel}]
utl::report "floorplan: die [format %.2f $die_width] x $die_height um, partition $part_width x $part_height um"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# synthesis buffers
# their trees know nothing of placement (see the partition's floorplan), so
# repair builds them from the placed loads
remove_buffers

# rows keep 1.08 um from every edge, clear of the pins
set pin_strip 1.08
foreach row [$block getRows] {
  set y [ord::dbu_to_microns [lindex [$row getOrigin] 1]]
  if {$y < $pin_strip || $y + $row_height > $die_height - $pin_strip} {
    odb::dbRow_destroy $row
  }
}

# partitions
# placed on a 0.432 um grid in x and 0.192 um in y, so their pins and supply
# straps fall on the top's tracks
set part_y [expr {floor(($die_height - $strip - $part_height) / 0.192) * 0.192}]
set part_x {}
for {set p 0} {$p < 4} {incr p} {
  set x [expr {round(($channel + $p * ($part_width + $channel)) / 0.432) * 0.432}]
  place_macro -macro_name u_part$p -location [list $x $part_y] -orientation R0
  lappend part_x $x
}

# rows under the partition row
# The band under the partitions gets no supply strap (see the supply grid),
# so it keeps no rows. The top's M5 straps stop at the last rail of their own
# net below the partition grid's halo, up to two rows under its edge, so the
# band takes those two rows too. The strip above the partitions keeps its
# rows for the port buffers.
set part_top [expr {$part_y + $part_height}]
set south_gap 2.5
set band_bottom [expr {$part_y - $south_gap - 2 * $row_height}]
set trimmed 0
foreach row [$block getRows] {
  set y [ord::dbu_to_microns [lindex [$row getOrigin] 1]]
  if {$y + $row_height > $band_bottom && $y < $part_y} {
    odb::dbRow_destroy $row
    incr trimmed
  }
}
utl::report [format "rows: %d removed from %.2f to %.2f um" $trimmed $band_bottom $part_y]

# uniform macros
# at the centre under the partition row, pins facing each other across the
# scheduler, 12 um below the partitions for the command and broadcast buses
set sram_gap 24.0
set sram_width 16.72
set sram_height 42.0
set centre [expr {$die_width / 2.0}]
set sram_y [expr {floor(($part_y - 12.0 - $sram_height) / 0.192) * 0.192}]
place_macro -macro_name u_uniform/u_sram0/u_macro \
  -location [list [expr {round(($centre - $sram_gap / 2.0 - $sram_width) / 0.432) * 0.432}] $sram_y] -orientation MY
place_macro -macro_name u_uniform/u_sram1/u_macro \
  -location [list [expr {round(($centre + $sram_gap / 2.0) / 0.432) * 0.432}] $sram_y] -orientation R0

# routing keep-out under and over the uniform macros
# Their obstructions on M1 to M4 reach the outline, and the router left M3
# spacing markers 13 nm below u_sram0's south edge (DT4, E4, E5). A band of
# 0.2 um along the south and north edges keeps wires at spacing. It stops at
# M3, because the first M4 pin lies 0.05 um above the south edge and a band
# on M4 left a marker at each macro's lower pin corner (DT5).
set keep_out [ord::microns_to_dbu 0.2]
foreach name {u_uniform/u_sram0/u_macro u_uniform/u_sram1/u_macro} {
  set box [[$block findInst $name] getBBox]
  foreach layer_name {M1 M2 M3} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [$box xMin] [expr {[$box yMin] - $keep_out}] [$box xMax] [$box yMin]
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $keep_out}]
  }
}

# keep-out around macros and partitions
set halo 1.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [ord::microns_to_dbu $halo]
    odb::dbBlockage_create $block \
      [expr {max(0, [$box xMin] - $margin)}] [expr {max(0, [$box yMin] - $margin)}] \
      [expr {[$box xMax] + $margin}] [expr {min([[$block getDieArea] yMax], [$box yMax] + $margin)}]
  }
}

# taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# the supply grid goes in before the pins, which keep off its straps
source [file dirname [info script]]/top_pdn.tcl

# north pins
# each port straight above the partition pin that it feeds, on the same layer
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set placed {}
set control {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![regexp {^(opd_|wb_)} $name]} {
    continue
  }
  set net [$port getNet]
  set targets {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[string match u_part* [[$iterm getInst] getName]]} {
        lappend targets $iterm
      }
    }
  }
  if {[llength $targets] != 1} {
    lappend control $name
    continue
  }
  set iterm [lindex $targets 0]
  set inst [$iterm getInst]
  lassign [$inst getLocation] inst_x inst_y
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set box [lindex [$mpin getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  set x [ord::dbu_to_microns [expr {$inst_x + ([$box xMin] + [$box xMax]) / 2}]]
  set width [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
  place_pin -pin_name $name -layer $layer -location [list $x $die_top] -pin_size [list $width 0.2] -force_to_die_boundary
  lappend placed $name
}

# operand and result control at the centre channel, load return on M7 spread
# over the partitions so the bus crosses them straight north
set centre_channel [expr {[lindex $part_x 2] - $channel}]
place_edge_pins $control [expr {$centre_channel + $halo}] [expr {[lindex $part_x 2] - $halo}] north {M5 M3}
# each valid bit sits at the middle of its bus, because it enables the clock
# gates of every 64-bit group across the row; from the west end the farthest
# gate lay 440 um away
proc valid_in_middle {valid data} {
  set bits [bus_bits $data]
  set half [expr {[llength $bits] / 2}]
  return [concat [lrange $bits 0 [expr {$half - 1}]] [bus_bits $valid] [lrange $bits $half end]]
}
set load_out [valid_in_middle ldret_out_valid ldret_out_data]
set row_west [lindex $part_x 0]
set row_east [expr {[lindex $part_x 3] + $part_width}]
place_edge_pins $load_out $row_west $row_east north {M7}

# west pins, issue and APB beside their logic below the partition row
set west [concat [bus_bits iss_valid] [bus_bits iss_ready] [bus_bits iss_pair] \
  pclk presetn [bus_bits apb_sel] [bus_bits apb_enable] [bus_bits apb_write] [bus_bits apb_addr] \
  [bus_bits apb_wdata] [bus_bits apb_rdata] [bus_bits apb_ready] [bus_bits apb_slverr]]
# A pin in the band of a strap of its layer takes the next free track below
# it, so the order stays.
set west_top [expr {$part_y - 4.0}]
set west_bottom 4.0
set step [expr {($west_top - $west_bottom) / [llength $west]}]
foreach layer {M4 M6} {
  set bands($layer) [strap_bands $layer 0.0]
}
set index 0
foreach name $west {
  set layer [lindex {M4 M6} [expr {$index % 2}]]
  set pitch [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getPitch]]
  set y [snap_to_track [expr {$west_top - ($index + 0.5) * $step}] $layer]
  if {[info exists last($layer)] && $y >= $last($layer) - $pitch / 2.0} {
    set y [expr {$last($layer) - $pitch}]
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach band $bands($layer) {
      if {$y > [lindex $band 0] && $y < [lindex $band 1]} {
        set y [snap_to_track [lindex $band 0] $layer]
        if {$y > [lindex $band 0]} {
          set y [expr {$y - $pitch}]
        }
        set moved 1
      }
    }
  }
  if {$y < $pin_strip} {
    utl::error FLW 15 "no free track for west pin $name above $pin_strip um"
  }
  set last($layer) $y
  set width [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
  place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size [list 0.2 $width] -force_to_die_boundary
  incr index
}

# south pins
# the clock and reset at the centre with the scan ports, load return spread
# under the partition columns
set south_centre [concat [bus_bits scan_en] [bus_bits scan_in] clk rst_n [bus_bits scan_out]]
place_edge_pins $south_centre [expr {$centre - 10.0}] [expr {$centre + 10.0}] south {M5 M3}
set load_in [valid_in_middle ldret_in_valid ldret_in_data]
place_edge_pins $load_in $row_west $row_east south {M5 M3}

# the supply pins of the grid are left out of the count
set total [expr {[llength $placed] + [llength $control] + [llength $load_out] + [llength $west] + [llength $south_centre] + [llength $load_in]}]
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
if {$total != $signal_pins} {
  utl::error FLW 12 "$total pins placed of $signal_pins"
}

swap_scan_flops $block
global_connect

write_stage 2_floorplan
source [file dirname [info script]]/report.tcl
report_stage 2_floorplan
