# Timing and extraction of a routed blaj_bsa, shared by the ECO (eco.tcl)
# and the swap round after it (trim.tcl)

# slow and fast corners, read as in the clock tree stage
proc load_eco_timing {} {
  global root_dir dont_use_cells
  define_corners ss ff
  foreach {corner kit_corner} {ss SS ff FF} {
    rename ::read_liberty ::read_liberty_any
    proc ::read_liberty {file} "::read_liberty_any -corner $corner \$file"
    read_timing_views $kit_corner
    rename ::read_liberty {}
    rename ::read_liberty_any ::read_liberty
  }
  set ::sta_input_port_default_clock 1
  set ::clock_tree_built 1
  read_sdc [file join $root_dir constraints func.sdc]

  set_routing_estimates
  set_dont_use $dont_use_cells
}

# Parasitics are extracted in a session of their own, because extraction
# drops the router's patches from the database that it reads. The platform's
# RC file gives the via resistances, which the extraction rules lack, in the
# units of the Liberty read before it. The kit has one set of rules, so both
# corners read the one SPEF.
proc extract {odb spef} {
  global platform_dir flow_dir
  set script [file rootname $spef].tcl
  set channel [open $script w]
  puts $channel "source [file join $flow_dir libraries.tcl]"
  puts $channel "read_db $odb"
  puts $channel "read_timing_views SS"
  puts $channel "source [file join $platform_dir setRC.tcl]"
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]"
  puts $channel "write_spef $spef"
  close $channel
  exec openroad -no_init -threads $::env(THREADS) -exit $script >@ stdout 2>@ stderr
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

proc report_timing_line {report title} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts $report [format "%s, %s: worst setup slack %.1f ps, setup TNS %.1f ps, worst hold slack %.1f ps" \
      $title $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# What the routed database misses, on its extracted parasitics: setup at SS,
# hold at FF, slew and capacitance limits, and register clock-pin slew over
# 50 ps at SS (sign-off allows 60 ps at TT, which reads 1.05 to 1.1 times
# less than SS).
proc clock_pin_misses {} {
  set over 0
  foreach pin [all_registers -clock_pins] {
    if {![[[sta::sta_to_db_pin $pin] getInst] isBlock]
        && max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > 50.0} {
      incr over
    }
  }
  return $over
}
proc find_misses {report title} {
  global setup_miss hold_miss electrical_miss clock_miss
  set setup_miss [expr {[sta::worst_slack_cmd max] < 0}]
  set hold_miss [expr {[sta::worst_slack_cmd min] < 0}]
  set electrical_miss [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
  set clock_miss [clock_pin_misses]
  puts $report "misses $title: setup $setup_miss, hold $hold_miss, slew or capacitance $electrical_miss, clock pins over 50 ps $clock_miss"
  return [expr {$setup_miss || $hold_miss || $electrical_miss || $clock_miss}]
}

