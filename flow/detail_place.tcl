source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl

open_database $::env(IN_DB)
read_constraints

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

write_stage 6_dpl
report_stage 6_dpl
