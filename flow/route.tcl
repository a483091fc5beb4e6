# Global and detailed routing of blaj_bsa

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] plan.tcl]

set stage_dir $build_dir
if {[info exists ::env(STAGE_DIR)]} {
  set stage_dir [file normalize $::env(STAGE_DIR)]
}

read_db [file join $stage_dir cts.odb]
set block [ord::get_db_block]

source [file join [file dirname [info script]] corners.tcl]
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

# Timing on global-route parasitics. The SDC is read once they are in: its
# port budgets count from a reference register that it picks at the mean
# clock arrival, and picked on a tree without wires that register was up to
# 12 ps early (release_5).
estimate_parasitics -global_routing
set sta_input_port_default_clock 1
set ::clock_tree_built 1
read_sdc [file join $root_dir constraints func.sdc]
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
puts $report "before repair: [electrical_shares]"
close $report

# Repair on global-route parasitics, with the margins that the wire
# calibration on route_3 gives (runs/rc_correlation.rst): extraction read
# up to 1.38 times the calibrated slew and 1.44 times the load, so slew and
# capacitance keep 35% and 38% in hand, and no pin ends within a tenth of its
# limit. Hold lost up to 16 ps at a register from global route to
# extraction on route_3, and on release_1, repaired with 16 ps, two
# endpoints at SS lost at least 23.2 and 18.4 ps and one at FF at least
# 16.4 ps (runs/release.rst), so hold keeps 25 ps at SS and FF together.
# Setup keeps 20 ps, since the worst endpoint lost 11.6 ps. Then the
# changed nets are routed again.
set slew_margin 35
set cap_margin 38
set hold_margin 25

# The clock gates are dont-touch from the tree stage; their enable nets can
# only be buffered with that lifted, and it is set again after the repair.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
foreach cell $clock_gates {
  unset_dont_touch $cell
}

# The repair also holds nets to 40 loads. On the routed database of route_2
# the one slew miss left after the ECO was u_out/net7449, a BUFx10 driving 80
# gates: its global routes read 181 ps at SS and 168 ps at FF, its extracted
# wire (77 um, mostly M2 and M3, where each of the 80 pins brings its own
# vias) 318 ps at SS and 342 ps at FF. Half the loads take the wire and the
# pin load down together. The limit is the flow's; the SDC sets none, since
# sign-off judges slew and capacitance.
set_max_fanout 40 [current_design]
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
repair_hold_passes $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing
hold_endpoint_buffers $hold_margin {global_route -start_incremental} \
  {detailed_placement; global_route -end_incremental; estimate_parasitics -global_routing}

# Hold buffers drive wires of their own. On route_3 the last hold pass
# came after the last slew repair, and its global routes read 315 ps of
# slew at SS on a scan input behind one. So slew is repaired once more after
# every hold pass, and only buffers beside their endpoints come after that.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing
global_route -start_incremental
repair_hold_passes $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing
hold_endpoint_buffers $hold_margin {global_route -start_incremental} \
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
puts $report "after repair: [electrical_shares]"
close $report
report_check_types -max_slew -max_capacitance -violators >> $report_file
report_checks -path_delay max -scenes ss -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -scenes ff -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -scenes ss -fields {slew cap fanout} >> $report_file
puts [exec head -12 $report_file]
write_db [file join $stage_dir global_routed.odb]

# shift mode on the same global routes, one corner a session
file delete [file join $stage_dir route_shift.rpt]
foreach corner {ss ff} {
  exec env SHIFT_CORNER=$corner SHIFT_ODB=[file join $stage_dir global_routed.odb] \
    SHIFT_REPORT=[file join $stage_dir route_shift.rpt] \
    openroad -no_init -threads $::env(THREADS) -exit [file join [file dirname [info script]] shift_timing.tcl] \
    >@ stdout 2>@ stderr
}
puts [exec grep "^shift mode" [file join $stage_dir route_shift.rpt]]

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
