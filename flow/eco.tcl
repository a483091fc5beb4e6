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

# Clock leaf nets whose registers see slow edges are split. Sign-off allows
# 60 ps of clock-pin slew at TT, about 1.05 to 1.1 times less than at SS on
# these wire-bound nets. A leaf net whose slowest pin passes 50 ps at SS has
# its sinks cut into groups along the longer side of their box, one group a
# 45 ps share of that slew; the first group keeps the buffer, each other one
# gets a copy of it, fed from the same net, and each buffer goes to the centre
# of its group. The copies sit at the same depth of the tree, so the groups'
# arrivals stay near their old ones, a little earlier for the shorter wires;
# hold repair below sees them.
proc pin_slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}
set split_nets 0
set split_buffers 0
foreach net [$block getNets] {
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "NULL" || [llength $sinks] < 4} {
    continue
  }
  set buffer [$driver getInst]
  if {![regexp {^clkbuf} [$buffer getName]] || [[$buffer getMaster] getName] ne "BUFx12_ASAP7_75t_R"} {
    continue
  }
  set worst 0.0
  set flops 1
  foreach iterm $sinks {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
      set flops 0
    }
    set sink_pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [pin_slew $sink_pin])}]
  }
  if {!$flops || $worst <= 50.0} {
    continue
  }
  set groups [expr {int(ceil($worst / 45.0))}]
  set points {}
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set size [expr {int(ceil([llength $points] / double($groups)))}]
  set input_net [[$buffer findITerm A] getNet]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $points [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {[llength $members] == 0} {
      continue
    }
    set sx 0
    set sy 0
    foreach member $members {
      incr sx [lindex $member 0]
      incr sy [lindex $member 1]
    }
    set cx [expr {$sx / [llength $members]}]
    set cy [expr {$sy / [llength $members]}]
    if {$group == 0} {
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      continue
    }
    set name "clkbuf_split_${split_buffers}"
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    set copy_net [odb::dbNet_create $block "${name}_net"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm Y] connect $copy_net
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    incr split_buffers
  }
  incr split_nets
  puts "clock net [$net getName]: worst pin slew [format %.1f $worst] ps at SS, [llength $sinks] sinks in $groups groups"
}
puts "clock leaf nets split: $split_nets, buffers added: $split_buffers"

repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose

# Only new, resized and moved cells move: the rest are locked while the
# placer legalizes, and placed again after it. The split clock buffers were
# moved off the site grid, so they must stay free.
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

detailed_route -output_drc [file join $stage_dir eco_drc.rpt] -droute_end_iter 64 -verbose 1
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
