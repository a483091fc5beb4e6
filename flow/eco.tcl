# Timing ECO on the routed blaj_bsa, with extracted parasitics: threshold-
# voltage swaps, which change no wire (eco_swap.tcl).
#
# An ECO that put buffers in and routed them again did not converge here:
# the router takes every net again in its first pass, on route_2's database
# it stopped three times on DRT-1231 at an untouched cell, and its last
# attempt ended with 1,442 markers, among them 13 shorts on new nets, that
# its later passes no longer worked on (runs/eco.rst). What the swaps leave
# stands in eco.rpt, and the database goes on to finishing; sign-off judges
# it. Hold is met before routing, so no swap here touches the clock tree
# for hold.

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir libraries.tcl]
source [file join $flow_dir plan.tcl]

set stage_dir $build_dir
if {[info exists ::env(STAGE_DIR)]} {
  set stage_dir [file normalize $::env(STAGE_DIR)]
}

read_db [file join $stage_dir routed.odb]
set block [ord::get_db_block]

source [file join $flow_dir corners.tcl]

# Slew is judged against nine tenths of the kit's 320 ps limit, so that no
# pin of the extraction sits within a tenth of it.
set_max_transition 288 [current_design]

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

# The SDC is read once the parasitics are in: its port budgets count from a
# reference register that it picks at the mean clock arrival, and picked on
# a tree without wires that register is up to 12 ps early (release_5).
set report_file [file join $stage_dir eco.rpt]
set report [open $report_file w]
extract [file join $stage_dir routed.odb] [file join $stage_dir eco_routed.spef]
set sta_input_port_default_clock 1
set ::clock_tree_built 1
read_sdc [file join $root_dir constraints func.sdc]
set_routing_estimates
set_dont_use $dont_use_cells
report_timing_line $report "routed"
puts $report "routed: [electrical_shares]"

# What the routed database misses, on its extracted parasitics: setup at SS,
# hold at SS and FF, slew and capacitance limits, and register clock-pin slew over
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

# A swap can bring another path to the front, and the swaps take the
# failing paths as they stand before them, so they go in rounds, three at
# most, while they change something.
set round 0
set misses [find_misses $report "as routed"]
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
puts $report "after the swaps: [electrical_shares]"

# Hold in one-corner sessions, each mode at SS and FF, as sign-off times
# it, on the swapped database and the same wires. The endpoints under 5 ps
# are listed. Buffers put in here and routed again did not converge: on
# release_1's database the router took every net again and stood at 1,433
# and then 1,428 violations after 28 and 20 minutes, so hold is met by the
# margin before routing instead.
proc hold_endpoints {odb spef margin} {
  global flow_dir stage_dir
  set worst [dict create]
  foreach mode {func shift} {
    foreach corner {ss ff} {
      set list_file [file join $stage_dir eco_hold_${mode}_$corner.txt]
      exec env HOLD_MODE=$mode HOLD_CORNER=$corner HOLD_ODB=$odb HOLD_SPEF=$spef \
        HOLD_MARGIN=$margin HOLD_OUT=$list_file \
        openroad -no_init -threads $::env(THREADS) -exit [file join $flow_dir hold_endpoints.tcl] \
        >@ stdout 2>@ stderr
      set channel [open $list_file]
      while {[gets $channel line] >= 0} {
        set slack [lindex [split $line] end]
        set pin [string range $line 0 end-[expr {[string length $slack] + 1}]]
        if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
          dict set worst $pin "$slack $mode $corner"
        }
      }
      close $channel
    }
  }
  return $worst
}

set routed_spef [file join $stage_dir eco_routed.spef]
set swapped_odb [file join $stage_dir eco_swapped.odb]
write_db $swapped_odb
set hold_ends [hold_endpoints $swapped_odb $routed_spef 5.0]
puts $report "hold under 5 ps in one-corner sessions: [dict size $hold_ends] endpoints"
dict for {pin found} $hold_ends {
  lassign $found slack mode corner
  puts $report "hold: $pin at $slack ps, $mode at $corner"
}
close $report
write_db [file join $stage_dir eco.odb]

# shift mode on the extraction, one corner a session
foreach corner {ss ff} {
  exec env SHIFT_CORNER=$corner SHIFT_ODB=[file join $stage_dir eco.odb] \
    SHIFT_SPEF=$routed_spef SHIFT_REPORT=$report_file \
    openroad -no_init -threads $::env(THREADS) -exit [file join $flow_dir shift_timing.tcl] \
    >@ stdout 2>@ stderr
}
report_checks -path_delay max -scenes ss -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -scenes ff -group_path_count 5 -format end >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
puts [exec head -12 $report_file]
