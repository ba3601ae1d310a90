source [file dirname [info script]]/platform.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

proc read_views {{corners {ss ff}}} {
  suppress_message STA 1212
  foreach corner $corners {
    lappend names $corner
  }
  define_corners {*}$names
  foreach corner $corners {
    foreach lib [concat [corner_libs $corner] [macro_libs]] {
      read_liberty -corner $corner $lib
    }
    if {[info exists ::env(PART_DIR)]} {
      read_liberty -corner $corner $::env(PART_DIR)/khiva_part.$corner.lib
    }
  }
}

proc read_physical {} {
  foreach lef [cell_lefs] {
    read_lef $lef
  }
  if {[info exists ::env(PART_DIR)]} {
    read_lef $::env(PART_DIR)/khiva_part.lef
  }
}

proc open_database {db {corners {ss ff}}} {
  read_views $corners
  read_db $db
  set_dont_use $::dont_use_cells
  set_parasitics_layers
}

proc set_parasitics_layers {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  if {$::env(DESIGN) eq "khiva_part"} {
    set_routing_layers -signal M2-M6 -clock M4-M6
  } else {
    set_routing_layers -signal M2-M7 -clock M4-M7
  }
}

# the flow leaves scan_en free, so shift paths get placement and hold repair;
# every warning while reading the constraints (a pattern that matches
# nothing, above all) is kept for the checks
proc read_constraints {{scan_enable_free 1}} {
  set ::clock_tree_built 0
  set ::scan_enable_free $scan_enable_free
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set log [utl::teeStringEnd]
  set ::sdc_unmatched {}
  foreach line [split $log "\n"] {
    if {[string match {*\[WARNING*} $line] || [string match {*\[ERROR*} $line]} {
      lappend ::sdc_unmatched $line
    }
  }

  # scan_en changes only while shifting, when every clock runs at 10 ns, so
  # its paths get a 10 ns setup window here at each capturing clock; the
  # sign-off modes time it as it is
  if {$scan_enable_free} {
    set enable [get_ports scan_en]
    foreach clock [all_clocks] {
      set period [get_property $clock period]
      set cycles [expr {max(1, int(round(10000.0 / $period)))}]
      if {$cycles > 1} {
        set_multicycle_path -setup -end $cycles -from $enable -to $clock
        set_multicycle_path -hold -end [expr {$cycles - 1}] -from $enable -to $clock
      }
    }
  }
}

proc write_stage {stage} {
  global out_dir
  write_db $out_dir/$stage.odb
  write_def $out_dir/$stage.def
}
