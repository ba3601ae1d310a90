source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl

open_database $::env(IN_DB)
read_constraints
estimate_parasitics -placement

# port buffers, then slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
repair_design -slew_margin 10 -cap_margin 10

write_stage 4_resize
report_stage 4_resize
