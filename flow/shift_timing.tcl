# Shift-mode timing of a stage's database at one corner, for its report:
# worst setup and hold, and the scan enable's own paths. Parasitics come
# from the SPEF given, or else from the database's global routes.

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] plan.tcl]

set corner $::env(SHIFT_CORNER)
read_timing_views [string toupper $corner]
read_db $::env(SHIFT_ODB)
set_routing_estimates
if {[info exists ::env(SHIFT_SPEF)]} {
  read_spef $::env(SHIFT_SPEF)
  set source "extracted parasitics"
} else {
  estimate_parasitics -global_routing
  set source "parasitics from the global routes"
}

# The SDC comes after the parasitics, since its port budgets count from a
# reference register picked at the mean clock arrival.
set sta_input_port_default_clock 1
set ::clock_tree_built 1
read_sdc [file join $root_dir constraints shift.sdc]

set report_file $::env(SHIFT_REPORT)
set report [open $report_file a]
puts $report [format "shift mode, %s, %s: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  $corner $source [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# scan enable to the scan flops and clock gates
set scan_enable [get_ports scan_en]
foreach delay {max min} kind {setup hold} {
  set paths [find_timing_paths -from $scan_enable -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    puts $report "shift mode, $corner: no $kind path from scan_en"
    continue
  }
  set path [lindex $paths 0]
  puts $report [format "shift mode, %s: scan_en worst %s slack %.1f ps at %s" $corner $kind \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $report
report_checks -from $scan_enable -path_delay max -format full_clock >> $report_file
report_checks -from $scan_enable -path_delay min -format full_clock >> $report_file
