# Global and detailed routing of blaj_bsa

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] plan.tcl]

set stage_dir $build_dir
if {[info exists ::env(STAGE_DIR)]} {
  set stage_dir [file normalize $::env(STAGE_DIR)]
}

read_db [file join $stage_dir cts.odb]
set block [ord::get_db_block]

# slow and fast corners, read as in the clock tree stage
define_corners ss ff
foreach {corner kit_corner} {ss SS ff FF} {
  rename ::read_liberty ::read_liberty_any
  proc ::read_liberty {file} "::read_liberty_any -corner $corner \$file"
  read_timing_views $kit_corner
  rename ::read_liberty {}
  rename ::read_liberty_any ::read_liberty
}
set sta_input_port_default_clock 1
set ::clock_tree_built 1
read_sdc [file join $root_dir constraints func.sdc]
set_routing_estimates
set_dont_use $dont_use_cells

# Signals on M2 to M7 and clocks on M4 to M7, as set_routing_estimates has
# them. M2 and M3 carry the pin access of dense rows, so they give up more
# of their tracks than the upper layers.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

set congestion_report [file join $stage_dir congestion.rpt]
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose} message]} {
  puts "global routing failed: $message"
  puts "congestion markers are in $congestion_report"
  exit 1
}

# timing on global-route parasitics
estimate_parasitics -global_routing
set report_file [file join $stage_dir route.rpt]
set report [open $report_file w]
puts $report "global route, functional mode, parasitics from the global routes"
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  puts $report [format "%s: worst setup slack %.1f ps, setup TNS %.1f ps, worst hold slack %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
close $report

# Repair at global route only where it is needed, then route the changed
# nets again.
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 10 -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report
  estimate_parasitics -global_routing
  set report [open $report_file a]
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts $report [format "after repair, %s: worst setup slack %.1f ps, setup TNS %.1f ps, worst hold slack %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  close $report
}
report_checks -path_delay max -scenes ss -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -scenes ff -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -scenes ss -fields {slew cap fanout} >> $report_file
puts [exec head -5 $report_file]
write_db [file join $stage_dir global_routed.odb]

if {[info exists ::env(GLOBAL_ONLY)]} {
  exit
}

# Detailed routing starts only with timing nearly met: within 50 ps of setup
# at SS and 20 ps of hold, which the ECO can still close.
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < -50 || [sta::time_sta_ui [sta::worst_slack_cmd min]] < -20} {
  puts "timing at global route is too far off for detailed routing"
  exit 1
}

# detailed routing
detailed_route -output_drc [file join $stage_dir route_drc.rpt] \
  -droute_end_iter 64 -verbose 1
check_antennas
write_db [file join $stage_dir routed.odb]
