# Clock trees of blaj_bsa, with setup and hold repair at SS and FF

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] plan.tcl]

# Stages read and write in STAGE_DIR, which defaults to the build folder.
set stage_dir $build_dir
if {[info exists ::env(STAGE_DIR)]} {
  set stage_dir [file normalize $::env(STAGE_DIR)]
}

read_db [file join $stage_dir placed.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Functional mode alone is repaired here. Its hold paths are the shift
# mode's, the scan enable's aside, which is a planned tree from the scan stage
# and is judged on its own (shift_timing.tcl).
source [file join [file dirname [info script]] corners.tcl]

# The reset inputs have no input delay and are timed by their set_max_delay alone.
set sta_input_port_default_clock 1
read_sdc [file join $root_dir constraints func.sdc]
set_routing_estimates
set_dont_use $dont_use_cells

# Clock wires are estimated on M5, at about 19 ohm/um, where the platform's
# average of 51 would make the tree deeper than it needs to be.
set_wire_rc -clock -layer M5

# Clock gates with many registers are cloned, at most 80 registers each, so
# that their subtrees are about as deep as the others.
set clones 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set parts [expr {([llength $sinks] + 79) / 80}]
  if {$parts < 2} {
    continue
  }
  set box [$gated_net getTermBBox]
  set axis [expr {[$box dx] > [$box dy] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set size [expr {([llength $sinks] + $parts - 1) / $parts}]
  for {set part 1} {$part < $parts} {incr part} {
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$part"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "[$gated_net getName]_$part"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach sink [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    incr clones
  }
}
puts "clock gates cloned: $clones"

# clock gates beside their registers
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr sinks
    }
  }
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($sum_x / $sinks - $width / 2.0)}] [expr {round($sum_y / $sinks)}]
  $inst setPlacementStatus PLACED
}
detailed_placement

# The tree builder would give the memories a tree of their own, clocked well
# before the registers. Their clock pins are taken off here and joined to the
# register tree once it is built.
set macro_clocks {}
foreach clock_port {clk apb_pclk} {
  set net [[$block findBTerm $clock_port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_clocks $iterm
    }
  }
}
foreach iterm $macro_clocks {
  $iterm disconnect
}
puts "macro clock pins set aside: [llength $macro_clocks]"

# The registers that no clock gate drives hang on a branch of their own from
# the root. Their leaf nets are the tree's, so they need about 200 ps more
# delay than the registers behind a gate. On the shared tree that delay went
# in as a chain for each leaf, 620 buffers in all that run at idle too, and
# gave 1.55 of the 3.35 mW of idle cell power on the routed database of
# 341f504. On a branch of its own, the balance below puts the delay that all
# of them need in once, after the branch's buffer.
set clk_net [[$block findBTerm clk] getNet]
set plain {}
set sum_x 0
set sum_y 0
foreach iterm [$clk_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  lappend plain $iterm
  lassign [$iterm getAvgXY] found x y
  incr sum_x $x
  incr sum_y $y
}
set branch [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_R] clkbuf_plain]
set branch_net [odb::dbNet_create $block clk_plain]
$branch_net setSigType CLOCK
[$branch findITerm A] connect $clk_net
[$branch findITerm Y] connect $branch_net
foreach iterm $plain {
  $iterm disconnect
  $iterm connect $branch_net
}
$branch setLocation [expr {$sum_x / [llength $plain]}] [expr {$sum_y / [llength $plain]}]
$branch setPlacementStatus PLACED
detailed_placement
puts "registers on a branch of their own: [llength $plain]"

# trees for clk and pclk
# The tree is built to the clock gates' inputs as to registers, and the
# subtrees behind the gates are balanced below with measured arrivals; the
# builder's own balancing overshot by up to 100 ps.
set buffers {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx12_ASAP7_75t_R \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -no_insertion_delay

# The clk tree as CTS left it: the nets that each buffered net feeds, and
# the groups that it clocks directly, which are each clock gate and the
# plain registers together.
set children [dict create]
set net_groups [dict create]
set tree_nets {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend tree_nets $net
  set registers {}
  dict set children $net {}
  dict set net_groups $net {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set child [[[$iterm getInst] findITerm Y] getNet]
      dict lappend children $net $child
      lappend queue $child
    } elseif {[string match ICG* [$master getName]]} {
      dict lappend net_groups $net [list $iterm]
    } else {
      lappend registers $iterm
    }
  }
  if {[llength $registers]} {
    dict lappend net_groups $net $registers
  }
}

# The timer's clock pins of the registers and clock gates, by odb pin.
set timer_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set timer_pins [sta::sta_to_db_pin $pin] $pin
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set pin [$cell find_pin CLK]
  dict set timer_pins [sta::sta_to_db_pin $pin] $pin
}

# SS arrival at each register, by odb pin
proc register_arrivals {} {
  global timer_pins
  set arrivals [dict create]
  sta::worst_slack_cmd max
  foreach pin [all_registers -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      continue
    }
    dict set arrivals [sta::sta_to_db_pin $pin] [sta::time_sta_ui [$path arrival]]
  }
  return $arrivals
}

# Arrivals at the registers that a pin list clocks, through buffers and
# clock gates, and their mean
proc arrivals_below {pins arrivals} {
  set found {}
  set queue $pins
  while {[llength $queue]} {
    set iterm [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
      foreach load [[[[$iterm getInst] getFirstOutput] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend queue $load
        }
      }
    } elseif {![$master isBlock] && [dict exists $arrivals $iterm]} {
      lappend found [dict get $arrivals $iterm]
    }
  }
  return $found
}

proc mean_arrival {pins arrivals} {
  set found [arrivals_below $pins $arrivals]
  return [expr {[llength $found] ? [tcl::mathop::+ {*}$found] / [llength $found] : 0.0}]
}

# A delay chain: the first buffer, sized for the loads, drives them, and the
# plain stages go in front of it. Either a net's driver or a group of pins
# gets the chain.
proc insert_delay {kind target stages} {
  global block dbu timer_pins
  if {$kind eq "net"} {
    set net $target
    set where [list -net [get_nets [$net getName]]]
    set box [$net getTermBBox]
    set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
    set first BUFx12_ASAP7_75t_R
  } else {
    set where [list -load_pins [lmap iterm $target {dict get $timer_pins $iterm}]]
    set sum_x 0
    set sum_y 0
    foreach iterm $target {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [expr {double($sum_x) / [llength $target] / $dbu}] \
      [expr {double($sum_y) / [llength $target] / $dbu}]]
    set first [expr {[llength $target] > 6 ? "BUFx8_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]
  }
  set buffer [insert_buffer -buffer_cell $first -location $location {*}$where \
    -buffer_name clkdelay -net_name clkdelay_net]
  for {set stage 1} {$stage < $stages} {incr stage} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -location $location \
      -load_pins [$buffer find_pin A] -buffer_name clkdelay -net_name clkdelay_net]
  }
}

# Stages that every group under a net still needs
proc subtree_need {net} {
  global children net_groups needs
  set least {}
  foreach group [dict get $net_groups $net] {
    lappend least [dict get $needs $group]
  }
  foreach child [dict get $children $net] {
    set need [subtree_need $child]
    if {$need ne ""} {
      lappend least $need
    }
  }
  return [expr {[llength $least] ? [tcl::mathfunc::min {*}$least] : ""}]
}

# The delay that a whole subtree needs goes in once, after its net's driver,
# and each group gets only the rest.
proc allocate {net supplied} {
  global children net_groups needs delay_stages
  set need [subtree_need $net]
  set extra [expr {$need eq "" ? 0 : max(0, $need - $supplied)}]
  if {$extra > 0 && [$net getFirstOutput] ne "NULL"} {
    insert_delay net $net $extra
    incr delay_stages $extra
    incr supplied $extra
  }
  foreach group [dict get $net_groups $net] {
    set rest [expr {[dict get $needs $group] - $supplied}]
    if {$rest > 0} {
      insert_delay pins $group $rest
      incr delay_stages $rest
    }
  }
  foreach child [dict get $children $net] {
    allocate $child $supplied
  }
}

# Every group is delayed to the latest group's mean. Each of three passes
# measures what every group still misses and allocates it as above, so that
# delay which all groups under a net need is shared there: the first counts
# 30 ps a stage and rounds down, the next ones count the delay that the
# stages added so far gave on average, and round to the nearest.
set groups [concat {*}[dict values $net_groups]]
estimate_parasitics -placement
set arrivals [register_arrivals]
set before [lmap group $groups {mean_arrival $group $arrivals}]
set target [tcl::mathfunc::max {*}$before]
set start $before
set total_needs [dict create]
set stage_delay 30.0
set delay_stages 0
for {set pass 0} {$pass < 3} {incr pass} {
  if {$pass > 0} {
    estimate_parasitics -placement
    set arrivals [register_arrivals]
    set before [lmap group $groups {mean_arrival $group $arrivals}]
    set gained 0.0
    foreach old $start new $before {
      set gained [expr {$gained + $new - $old}]
    }
    set stage_count 0
    foreach group $groups {
      incr stage_count [dict get $total_needs $group]
    }
    if {$stage_count} {
      set stage_delay [expr {max(15.0, $gained / $stage_count)}]
    }
  }
  set needs [dict create]
  foreach group $groups mean $before {
    set count [expr {($target - $mean) / $stage_delay}]
    dict set needs $group [expr {$pass == 0 ? int($count) : int(round($count))}]
    dict incr total_needs $group [dict get $needs $group]
  }
  set stages_before $delay_stages
  allocate [[$block findBTerm clk] getNet] 0
  puts [format "clock balance, pass %d: target %.1f ps at SS, %.1f ps a stage, %d stages" \
    $pass $target $stage_delay [expr {$delay_stages - $stages_before}]]
}

estimate_parasitics -placement
set arrivals [register_arrivals]
set final [lsort -real [lmap group $groups {mean_arrival $group $arrivals}]]
puts [format "clock balance: group means %.1f to %.1f ps at SS, median %.1f" [lindex $final 0] \
  [lindex $final end] [lindex $final [expr {[llength $final] / 2}]]]

# Each macro gets a clock buffer of its own beside its clock pins, fed from
# the leaf net of the tree whose driver is nearest, ahead of that net's
# delay chain. The macro is then clocked ahead of the registers by about the
# depth of a gated subtree, which its 50 ps hold needs and its read paths
# can use. The buffer keeps the pin's 25 fF off the leaf net, whose other
# loads are balanced already. The branch of the plain registers carries
# their whole delay, so its nets are left out: a macro hung there was clocked
# 120 ps after the registers, and hold repair at its inputs took 1,500 more
# buffers.
set plain_nets [dict create]
set queue [list $branch_net]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  dict set plain_nets $net 1
  if {[dict exists $children $net]} {
    lappend queue {*}[dict get $children $net]
  }
}
set macro_pins [dict create]
foreach iterm $macro_clocks {
  dict lappend macro_pins [$iterm getInst] $iterm
}
set macro_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
dict for {macro pins} $macro_pins {
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net $tree_nets {
    if {[dict exists $plain_nets $net] || ![llength [dict get $net_groups $net]]
        || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    lassign [[$net getFirstOutput] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set name [string map {/ _} [$macro getName]]
  set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$name]
  set macro_net [odb::dbNet_create $block clknet_macro_$name]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $macro_net
  foreach iterm $pins {
    $iterm connect $macro_net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s clocked from %s, %.1f um away" [$macro getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}

detailed_placement

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc [file join $root_dir constraints func.sdc]
estimate_parasitics -placement

# The trees and their balance are done: repair leaves them alone.
foreach cell [get_cells -hierarchical *] {
  set inst [sta::sta_to_db_inst $cell]
  if {[regexp {^(clkbuf|clkdelay)} [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
    set_dont_touch $cell
  }
}

# setup, then hold, at both corners
source [file join [file dirname [info script]] hold.tcl]
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_hold_passes 10
detailed_placement
estimate_parasitics -placement
hold_endpoint_buffers 10 {} {detailed_placement; estimate_parasitics -placement}
check_placement -verbose
estimate_parasitics -placement

# report
set report_file [file join $stage_dir cts.rpt]
set report [open $report_file w]
puts $report "clock trees, functional mode, parasitics estimated from placement"
foreach scene_name {ss ff} {
  set scene [sta::find_scene $scene_name]
  puts $report [format "%s: worst setup slack %.1f ps, setup TNS %.1f ps, worst hold slack %.1f ps" $scene_name \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
set counts [dict create clkbuf 0 clkdelay 0]
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|clkdelay)} [$inst getName] -> kind]} {
    dict incr counts $kind
  }
}
puts $report [format "clock buffers %d, delay stages %d, clock gates cloned %d, hold buffers %d" \
  [dict get $counts clkbuf] [dict get $counts clkdelay] $clones [rsz::hold_buffer_count]]
puts $report [format "clk group means at SS (late): %.1f to %.1f ps, median %.1f" [lindex $final 0] \
  [lindex $final end] [lindex $final [expr {[llength $final] / 2}]]]
set latest [lsort -real [arrivals_below [concat {*}$groups] [register_arrivals]]]
puts $report [format "clk pins of registers at SS (late): %.1f to %.1f ps" \
  [lindex $latest 0] [lindex $latest end]]
close $report
foreach scene_name {ss ff} {
  report_clock_latency -clocks {clk pclk} -scenes $scene_name >> $report_file
  report_clock_skew -setup -scenes $scene_name >> $report_file
}
report_checks -path_delay max -scenes ss -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -scenes ff -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -scenes ss -fields {slew cap fanout} >> $report_file
puts [exec head -4 $report_file]

write_db [file join $stage_dir cts.odb]
