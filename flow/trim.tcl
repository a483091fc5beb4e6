# Threshold-voltage swap round on the routed database after the ECO.
#
# The ECO's router takes every net again in its first pass, so the wires,
# and with them the timing, differ a little from those that the ECO
# repaired on. Swaps change no wire (eco_swap.tcl), so what they clear here
# needs no routing. What they leave stands in trim.rpt, and the database
# goes on to finishing either way: sign-off judges it.

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir libraries.tcl]
source [file join $flow_dir plan.tcl]

set stage_dir $build_dir
if {[info exists ::env(STAGE_DIR)]} {
  set stage_dir [file normalize $::env(STAGE_DIR)]
}

read_db [file join $stage_dir eco.odb]
set block [ord::get_db_block]
source [file join $flow_dir eco_common.tcl]
load_eco_timing

set report_file [file join $stage_dir trim.rpt]
set report [open $report_file w]
extract [file join $stage_dir eco.odb] [file join $stage_dir trim_eco.spef]
report_timing_line $report "after the ECO"

# A swap can bring another path to the front, and the swaps take the
# failing paths as they stand before them, so they go in rounds, three at
# most, while they change something.
set round 0
set misses [find_misses $report "after the ECO"]
if {$misses} {
  source [file join $flow_dir eco_swap.tcl]
}
while {$misses && $round < 3} {
  incr round
  set swaps 0
  if {$clock_miss} {
    incr swaps [swap_for_clock $report]
  }
  if {$electrical_miss} {
    incr swaps [swap_for_slew $report]
  }
  incr swaps [swap_for_setup $report]
  incr swaps [swap_for_hold $report]
  puts $report "threshold-voltage swaps, round $round: $swaps"
  set misses [find_misses $report "after swap round $round"]
  report_timing_line $report "after swap round $round"
  if {!$swaps} {
    break
  }
}
if {$misses} {
  puts "the swaps leave misses, listed in [file tail $report_file]"
}
close $report
write_db [file join $stage_dir trimmed.odb]
report_checks -path_delay max -scenes ss -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -scenes ff -group_path_count 5 -format end >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
puts [exec head -12 $report_file]
