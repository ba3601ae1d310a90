source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl

open_database $::env(IN_DB)
read_constraints

# the partition routes to M6, the top to M7 and over the partitions on M7 only
set top_layer [expr {$design eq "khiva_part" ? "M6" : "M7"}]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
file mkdir $out_dir/reports

if {![grt::have_routes]} {
  utl::error FLW 50 "no global route in $::env(IN_DB)"
}

set_routing_layers -signal M2-$top_layer
# sixteen iterations: the top reached one marker by its ninth iteration and
# kept it to the sixty-fourth (run DT1); the partition lost under 10% of its
# markers an iteration from the eleventh on, at 8 to 12 minutes each (run D1).
# What is left stands as markers for the sign-off drc check to report.
detailed_route -droute_end_iter 16 -verbose 1 \
  -output_drc $out_dir/reports/9_drt.drc.rpt \
  -output_maze $out_dir/reports/9_drt.maze.log

set antennas [check_antennas -report_file $out_dir/reports/9_drt.antenna.txt]

# router markers left after the last iteration
set markers 0
if {[file exists $out_dir/reports/9_drt.drc.rpt]} {
  set handle [open $out_dir/reports/9_drt.drc.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $handle
}

set handle [open $out_dir/reports/9_drt.summary.txt w]
puts $handle "router markers $markers"
puts $handle "antenna violations $antennas"
close $handle
utl::info FLW 51 "detailed route: $markers router markers, $antennas antenna violations"

write_stage 9_drt
report_stage 9_drt
