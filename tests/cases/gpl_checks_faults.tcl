# each fault below must make the global-placement checks fail; the session
# prints one line per fault and exits 1 if any fault went through
# usage: DESIGN=khiva_part OUT_DIR=build/ci_gpl_faults THREADS=8 IN_DB=build/khiva_part/3_gpl.odb
#        SDC_FILE=constraints/khiva_part.func.sdc openroad -no_init -exit tests/cases/gpl_checks_faults.tcl

source [file join [file dirname [info script]] .. .. flow open.tcl]
source [file join [file dirname [info script]] .. .. flow checks.tcl]
file mkdir $out_dir

proc caught {name} {
  if {[catch {run_checks $::out_dir/$name.txt} message]} {
    puts "fault $name: caught"
    return 1
  }
  puts "fault $name: NOT CAUGHT"
  return 0
}

open_database $::env(IN_DB)
read_constraints
set block [ord::get_db_block]
set missed 0

# a constraint that matches nothing
set saved $::sdc_unmatched
lappend ::sdc_unmatched {[WARNING STA-0366] port 'rd_valdi' not found.}
incr missed [expr {![caught unmatched_constraint]}]
set ::sdc_unmatched $saved

# an endpoint without a budget
unset_output_delay -clock [get_clocks clk] [get_ports {opd_data[0]}]
unset_output_delay -clock [get_clocks clk] -clock_fall [get_ports {opd_data[0]}]
incr missed [expr {![caught unconstrained_endpoint]}]
read_constraints

# a macro that the placer may move
set macro [lindex [lsearch -all -inline -regexp [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] .+] 0]
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
incr missed [expr {![caught unfixed_macro]}]
$macro setPlacementStatus $status

# a supply pin left off its net
set cell [lindex [$block getInsts] end]
foreach iterm [$cell getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    set net [$iterm getNet]
    $iterm disconnect
    incr missed [expr {![caught open_supply]}]
    $iterm connect $net
    break
  }
}

if {$missed > 0} {
  puts "GPL CHECK FAULTS: $missed not caught"
  exit 1
}
puts "GPL CHECK FAULTS: all caught"
