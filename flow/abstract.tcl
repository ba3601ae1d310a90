source [file dirname [info script]]/open.tcl

# one corner a session: with several loaded, every view gets the slow
# clock-to-output and the top would see too little hold
set corner $::env(CORNER)
open_database $::env(IN_DB) [list $corner]

# the views leave out the input driver, which write_timing_model would
# otherwise count into every arc
set ::skip_driving_cell 1
read_constraints 0
estimate_parasitics -placement

file mkdir $out_dir/abstract
write_timing_model -scene $corner -library_name ${design}_$corner $out_dir/abstract/$design.$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/abstract/$design.lef
}
