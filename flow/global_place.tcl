# Global placement of blaj_bsa, with scan flops and chains

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db [file join $build_dir pdn.odb]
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

# one tie cell for each tied pin
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]

# scan flops
set scan_enable [[$block findBTerm scan_en] getNet]
puts "scan: [swap_scan_flops $block $scan_enable] flops swapped"
global_connect

# Target density a little above the cells' share of the free rows, so that
# each unit spreads over the channel that was sized for it.
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    continue
  } elseif {[$inst isFixed]} {
    set free_area [expr {$free_area - $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set density [expr {min(0.9, $cell_area / $free_area + 0.07)}]
puts [format "cells fill %.1f%% of the free rows, target density %.2f" [expr {100 * $cell_area / $free_area}] $density]
global_placement -density $density -timing_driven

# chains by location
set chains [stitch_scan_chains $block 7 10.8]
eliminate_dead_logic

# Two delay stages at each chain head, and one on each link longer than
# two serpentine columns, which crosses clock leaves.
scan_hold_delays $block $chains 2 21.6

# The scan enable reaches every scan flop and clock gate from its south pin.
# It gets a tree by location, four levels from 6 um squares up, about 500 ps
# at SS, where the resizer's repair strung chains of over 1 ns. Shift mode
# times it with a 5 ns budget.
buffer_tree $block scan_en {6 BUFx8_ASAP7_75t_R 24 BUFx12f_ASAP7_75t_R 72 BUFx16f_ASAP7_75t_R
  1000 BUFx16f_ASAP7_75t_R}

buffer_ports
global_connect

set report [open [file join $build_dir scan_chains.rpt] w]
set index 0
foreach chain $chains {
  puts $report [format "chain %d: %5d flops, from %s to %s" $index [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report
puts [exec cat [file join $build_dir scan_chains.rpt]]

# what CI holds the flow to
check_constrained
check_macros $block
check_supplies $block 1

write_db [file join $build_dir global_place.odb]
