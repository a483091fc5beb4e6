# Hold endpoints of one mode at one corner under a margin, one corner a
# session as sign-off times them: a line for each, its pin and slack in ps.
# With both corners in one session, the ports' budgets take one reference
# pin for both, and at FF a scan input read 4 ps better than alone.

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] plan.tcl]

read_timing_views [string toupper $::env(HOLD_CORNER)]
read_db $::env(HOLD_ODB)
read_spef $::env(HOLD_SPEF)

# The SDC comes after the parasitics, since its port budgets count from a
# reference register picked at the mean clock arrival.
set sta_input_port_default_clock 1
set ::clock_tree_built 1
read_sdc [file join $root_dir constraints $::env(HOLD_MODE).sdc]

set channel [open $::env(HOLD_OUT) w]
foreach path [find_timing_paths -path_delay min -slack_max $::env(HOLD_MARGIN) \
                -group_path_count 10000 -endpoint_path_count 1] {
  puts $channel [format "%s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $channel
