# Timing ECO on the routed blaj_bsa, with extracted parasitics

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir libraries.tcl]
source [file join $flow_dir plan.tcl]

set stage_dir $build_dir
if {[info exists ::env(STAGE_DIR)]} {
  set stage_dir [file normalize $::env(STAGE_DIR)]
}

read_db [file join $stage_dir routed.odb]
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

set report_file [file join $stage_dir eco.rpt]
set report [open $report_file w]
extract [file join $stage_dir routed.odb] [file join $stage_dir eco_routed.spef]
report_timing_line $report "routed"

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

# A routed database that misses nothing goes on unchanged.
if {![find_misses $report "as routed"]} {
  close $report
  puts "nothing to repair: the routed database goes on unchanged"
  write_db [file join $stage_dir eco.odb]
  exit
}

# Threshold-voltage swaps first, which leave every wire in place
# (eco_swap.tcl). If they clear every miss, the database needs no routing.
source [file join $flow_dir eco_swap.tcl]
set swaps 0
if {$clock_miss} {
  incr swaps [swap_for_clock $report]
}
if {$electrical_miss} {
  incr swaps [swap_for_slew $report]
}
incr swaps [swap_for_setup $report]
incr swaps [swap_for_hold $report]
puts $report "threshold-voltage swaps: $swaps"
if {![find_misses $report "after the swaps"]} {
  report_timing_line $report "after the swaps, on the routed parasitics"
  close $report
  puts "the swaps cleared every miss: no wire changes"
  write_db [file join $stage_dir eco.odb]
  report_checks -path_delay max -scenes ss -group_path_count 5 -format end >> $report_file
  report_checks -path_delay min -scenes ff -group_path_count 5 -format end >> $report_file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
  puts [exec head -12 $report_file]
  exit
}
close $report

# Cells and connections before the repair, to find what it touched.
set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# Clock gates must not be dont-touch here, or their enable nets cannot be
# buffered.
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  unset_dont_touch $cell
}

# repair on extracted parasitics
global_route -start_incremental

# Clock pins over 50 ps at SS (sign-off allows 60 ps at TT, about 1.05 to
# 1.1 times less than SS on these wire-bound nets): the leaves are placed
# again as before routing (clock_leaves.tcl), with tighter bounds, each
# buffer within 5 um of the centre of its registers and a leaf that spans
# over 30 um cut into groups of 20 um. Hold repair below sees the change.
if {$clock_miss} {
  source [file join $flow_dir clock_leaves.tcl]
  place_clock_leaves $block 5.0 30.0 20.0
}

if {$electrical_miss} {
  repair_design
}
if {$setup_miss} {
  repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
}
if {$hold_miss || $clock_miss} {
  source [file join $flow_dir hold.tcl]
  repair_hold_passes 5
}

# Only new, resized and moved cells move: the rest are locked while the
# placer legalizes, and placed again after it. Moved clock buffers are off
# the site grid, so they must stay free.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [lindex [dict get $before $name] 1] eq [$inst getLocation]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "cells held in place during legalization: [llength $locked]"

# Every net of a new, resized, moved or removed cell loses its wires, so the
# router takes it again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location nets
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      dict unset before $name
      continue
    }
    dict unset before $name
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name entry} $before {
  foreach net_name [lindex $entry 2] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net_name 1
    }
  }
}
set rerouted 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "nets to route again: $rerouted of [dict size $touched] touched, [dict size $before] cells removed"
global_route -end_incremental -congestion_report_file [file join $stage_dir eco_congestion.rpt]

# A pin that the router finds without an access point stops it (DRT-1231),
# also on a net that was not touched. That net, and every net of the pin's
# cell, then loses its wires too, and the router runs again, at most three
# times.
set attempts 0
# The error carries only its number, so the router's log is kept in a string
# as it is printed, to find the pin.
proc route_once {stage_dir} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc [file join $stage_dir eco_drc.rpt] -droute_end_iter 64 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {$failed && [regexp {Pin (\S+) does not have access point} $log -> pin_name]} {
    return $pin_name
  }
  return [expr {$failed ? "failed: $message" : ""}]
}
while {[set outcome [route_once $stage_dir]] ne ""} {
  incr attempts
  set pin_name $outcome
  if {$attempts > 3 || [string match "failed: *" $outcome]} {
    set message $outcome
    puts "detailed routing failed: $message"
    exit 1
  }
  # The log gives the database's own name, brackets escaped.
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    puts "detailed routing failed, and the cell of $pin_name is not found"
    exit 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "detailed routing stopped on $pin_name without access point; the nets of [$inst getName] lose their wires and the router runs again"
}
write_db [file join $stage_dir eco.odb]

# timing after the ECO, extracted again
extract [file join $stage_dir eco.odb] [file join $stage_dir eco.spef]
set report [open $report_file a]
puts $report "nets routed again: $rerouted"
report_timing_line $report "after the ECO"
close $report
report_checks -path_delay max -scenes ss -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -scenes ff -group_path_count 5 -format end >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
puts [exec head -8 $report_file]
