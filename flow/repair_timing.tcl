source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl

open_database $::env(IN_DB)
read_constraints
estimate_parasitics -placement

# setup only: hold is repaired once the clock tree is built
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70

write_stage 5_repair
report_stage 5_repair
