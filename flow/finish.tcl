source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl

open_database $::env(IN_DB)
read_constraints
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
file mkdir $out_dir/reports

# cells left driving nothing, such as the tie cells that fed the scan
# outputs before the chains were stitched: write_verilog would join their
# dangling nets to the ports of the same name
set removed 1
set dead 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$inst isFixed]} {
      continue
    }
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      incr loads [llength [$net getBTerms]]
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal]} {
          incr loads
        }
      }
    }
    # the tree's dummy loads have no output net and stay
    set dangling {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend dangling [$iterm getNet]
      }
    }
    if {$loads == 0 && [llength $dangling] > 0} {
      odb::dbInst_destroy $inst
      foreach net $dangling {
        odb::dbNet_destroy $net
      }
      incr dead
      set removed 1
    }
  }
}
utl::info FLW 59 "$dead cells without loads removed"

# fill every row, with plain fillers, so no decap metal meets the routed wires
# one filler of each flavour, since the placer fills beside a cell with its own implant
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# the router's patches are lost by extraction, so the database and the DEF
# are written first
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def

# timing from extracted parasitics, one set for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/6_final.spef
}
# budgets from the extracted clock arrivals, as in the repair stage
read_sdc $::env(SDC_FILE)
set timing_report $out_dir/reports/10_final.corners.txt
set handle [open $timing_report w]
foreach corner {ss ff} {
  puts $handle [format "%s setup %.1f ps  hold %.1f ps" $corner \
    [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
}
close $handle
report_tns -digits 1 >> $timing_report
report_clock_latency -digits 1 >> $timing_report
report_clock_skew -setup -digits 1 >> $timing_report
report_clock_skew -hold -digits 1 >> $timing_report
report_checks -path_delay max -scenes ss -group_path_count 10 -format end >> $timing_report
report_checks -path_delay min -scenes ff -group_path_count 10 -format end >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

report_stage 10_final
