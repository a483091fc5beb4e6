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

# Leaf buffers of the trees go to their registers before the nets are
# routed (clock_leaves.tcl gives the reason and the measures).
source [file join [file dirname [info script]] clock_leaves.tcl]
source [file join [file dirname [info script]] hold.tcl]
place_clock_leaves $block 10.0 50.0 40.0
detailed_placement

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

# Worst clock-pin slew of the registers at SS, and the pins over 50 ps:
# sign-off allows 60 ps at TT, which reads 1.05 to 1.1 times less than SS.
proc clock_pin_slews {} {
  set worst 0.0
  set over 0
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst [expr {max($worst, $slew)}]
    if {$slew > 50.0} {
      incr over
    }
  }
  return [format "worst register clock-pin slew %.1f ps at SS, %d pins over 50 ps" $worst $over]
}
set report [open $report_file a]
puts $report "before repair: [clock_pin_slews]"
close $report

# Repair on global-route parasitics: slew and capacitance with a fifth in
# hand, since the routed database of 341f504 read 2,475 slew misses at SS
# where its global routes read 1,334; setup with 20 ps and hold with 12 ps in
# hand, since that database lost 11 ps of setup and 5 ps of hold from global
# to detailed routing (hold.tcl tells how hold is repaired). Then the changed
# nets are routed again.
# The clock gates are dont-touch from the tree stage; their enable nets can
# only be buffered with that lifted, and it is set again after the repair.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
foreach cell $clock_gates {
  unset_dont_touch $cell
}
#
# The repair also holds nets to 40 loads. On the routed database of route_2
# the one slew miss left after the ECO was u_out/net7449, a BUFx10 driving 80
# gates: its global routes read 181 ps at SS and 168 ps at FF, its extracted
# wire (77 um, mostly M2 and M3, where each of the 80 pins brings its own
# vias) 318 ps at SS and 342 ps at FF, so that no margin that the rest of the
# block can bear would have caught it. Half the loads take the wire and the
# pin load down together. The limit is the flow's; the SDC sets none, since
# sign-off judges slew and capacitance.
set_max_fanout 40 [current_design]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
repair_hold_passes 12
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing
hold_endpoint_buffers 12 {global_route -start_incremental} \
  {detailed_placement; global_route -end_incremental; estimate_parasitics -global_routing}

# Setup and hold repair come after the first slew repair, and their buffers
# and resized cells leave slew misses of their own: on route_2 the report
# below listed three after repair (scan inputs behind hold buffers, 339 to
# 345 ps at SS). A second slew and capacitance repair takes them. Hold at
# FF then read 1.9 ps on the new global routes (scan inputs in u_score), so
# it is repaired once more on those routes.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing
global_route -start_incremental
repair_hold_passes 12
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing
hold_endpoint_buffers 12 {global_route -start_incremental} \
  {detailed_placement; global_route -end_incremental; estimate_parasitics -global_routing}
foreach cell $clock_gates {
  set_dont_touch $cell
}
set report [open $report_file a]
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  puts $report [format "after repair, %s: worst setup slack %.1f ps, setup TNS %.1f ps, worst hold slack %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts $report "after repair: [clock_pin_slews]"
close $report
report_check_types -max_slew -max_capacitance -violators >> $report_file
report_checks -path_delay max -scenes ss -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -scenes ff -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -scenes ss -fields {slew cap fanout} >> $report_file
puts [exec head -12 $report_file]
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
