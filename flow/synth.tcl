yosys -import
source [file dirname [info script]]/platform.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir/reports
set liberty_files [concat [corner_libs ss] [macro_libs]]

# cells as black boxes
foreach lib $liberty_files {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# rtl
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design]
set blackboxes $macro_names
if {[info exists ::env(BLACKBOXES)]} {
  lappend blackboxes {*}$::env(BLACKBOXES)
}
foreach name $blackboxes {
  lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# black box instances carry no parameters into the netlist
foreach name [lrange $blackboxes [llength $macro_names] end] {
  set text [tee -q -s result.string dump t:$name]
  foreach {line parameter} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
    setparam -unset $parameter t:$name
  }
}

# generic synthesis
# the hierarchy is kept, so every unit gets its own cell count and the flops
# of identical lanes are never merged across modules
synth -top $design -noabc
chformal -remove
delete t:\$print

# flop names from the register they drive
splitnets
yosys rename -wire t:*DFF*
opt -purge

# mapping
set map_args {}
foreach lib [corner_libs ss] {
  lappend map_args -liberty $lib
}
foreach cell $dont_use_cells {
  lappend map_args -dont_use $cell
}
dfflibmap {*}$map_args
opt
setundef -zero

set constraints $out_dir/reports/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -D 1000 -constr $constraints {*}$map_args

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports
tee -o $out_dir/reports/1_synth.check.txt check -mapped
set stat_args {}
foreach lib $liberty_files {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/reports/1_synth.stat.txt stat -top $design {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
