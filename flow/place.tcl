# Repair and detailed placement of blaj_bsa, with placed timing at SS

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db [file join $build_dir global_place.odb]
read_timing_views SS

# The reset inputs have no input delay and are timed by their set_max_delay alone.
set sta_input_port_default_clock 1
read_sdc_strict [file join $root_dir constraints func.sdc]
set_routing_estimates

# Functional mode holds scan_en low, and shift mode times it at 10 ns on its
# own tree, so setup is repaired with scan_en held.
set_case_analysis 0 [get_ports scan_en]

set block [ord::get_db_block]
set_dont_use $dont_use_cells

# electrical repair
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement

# Paths with slack give back their fast cells, which keeps SLVT within the
# leakage budget of a quarter of the cells.
estimate_parasitics -placement
repair_timing -recover_power 100
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_constrained
check_macros $block
check_supplies $block 0

# placed timing at SS
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  incr slvt [string match *_ASAP7_75t_SL [$master getName]]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set report_file [file join $build_dir place.rpt]
set report [open $report_file w]
puts $report "placed timing at SS, parasitics estimated from placement, scan_en held low"
puts $report [format "worst setup slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "cells %d (taps and macros aside), area %.1f um2, SLVT %.1f%%" \
  $cells $cell_area [expr {100.0 * $slvt / $cells}]]
puts $report [format "core %.1f um2, cells and macros %.1f%% of it" $core_area \
  [expr {100 * ($cell_area + [odb::dbDoubleProperty_getValue [odb::dbDoubleProperty_find $block floorplan_macro_area]]) / $core_area}]]
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report_file
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report_file
puts [exec head -8 $report_file]

write_db [file join $build_dir placed.odb]
