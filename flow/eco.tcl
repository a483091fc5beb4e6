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

source [file join $flow_dir eco_common.tcl]
load_eco_timing

set report_file [file join $stage_dir eco.rpt]
set report [open $report_file w]
extract [file join $stage_dir routed.odb] [file join $stage_dir eco_routed.spef]
report_timing_line $report "routed"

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

# The router takes every net again in its first pass, so the slew and
# capacitance repair keeps 5% in hand, as setup keeps 5 ps.
if {$electrical_miss} {
  repair_design -slew_margin 5 -cap_margin 5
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
