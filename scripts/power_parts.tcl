# Standard-cell power of the idle, quarter-load and sustained runs by cell class
# Usage: [ODB= SPEF= POWER_VCDS="idle quarter workload" POWER_PARTS_OUT=] openroad -no_init -exit scripts/power_parts.tcl

set root_dir [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set out_dir [file normalize [setting POWER_PARTS_OUT [file join $root_dir build power_parts]]]
set report_dir [file join $out_dir reports]
file mkdir $report_dir
set result [file join $out_dir power_parts.txt]
set tolerance_pct 0.5

proc fail {message} {
  global result
  set line "FAIL power parts: $message"
  puts $line
  set handle [open $result w]
  puts $handle $line
  close $handle
  exit 1
}

if {![info exists ::env(FLOW_HOME)]} {
  fail "environment variable FLOW_HOME is not set"
}

# inputs, by default the final views and the power check's VCDs
set odb [file normalize [setting ODB [file join $root_dir build blaj_bsa final.odb]]]
set spef [file normalize [setting SPEF [file join $root_dir build blaj_bsa final_tt.spef]]]
set vcd_dir [file join $root_dir build checks power]
set vcds [setting POWER_VCDS [list [file join $vcd_dir idle.vcd] [file join $vcd_dir quarter.vcd] \
  [file join $vcd_dir workload.vcd]]]
if {[llength $vcds] != 3} {
  fail "POWER_VCDS names [llength $vcds] files, not the idle, quarter and workload VCDs"
}
foreach file [list $odb {*}$vcds] {
  if {![file exists $file]} {
    fail "$file not found"
  }
}

# design, libraries, constraints and wires exactly as the power check loads them
suppress_message STA 1212

set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
if {[catch {
  read_db $odb
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob -directory $lib_dir asap7sc7p5t_${group}_${flavor}_TT_nldm_2*.lib*]]
      read_liberty [lindex $found 0]
    }
  }
  set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
  foreach macro $macro_masters {
    read_liberty [file join $lib_dir $macro.lib]
  }

  set clock_loads [get_pins -of_objects [get_nets clk] -filter "direction == input"]
  set ::clock_tree_built [expr {[llength $clock_loads] == 1}]
  read_sdc [file join $root_dir constraints func.sdc]
} message]} {
  fail "the design cannot be loaded: $message"
}

if {[file exists $spef]} {
  read_spef $spef
  set wires "parasitics from [file tail $spef]"
} else {
  source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]
  estimate_parasitics -placement
  set wires "no SPEF, parasitics estimated from placement"
}
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]

# standard cells with a Liberty view
set liberty_masters [dict create]
foreach lib_cell [get_lib_cells */*] {
  dict set liberty_masters [get_name $lib_cell] 1
}
set standard_cells [dict create]
set physical_only 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {$master in $macro_masters} {
    continue
  }
  if {![dict exists $liberty_masters $master]} {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      fail "[get_full_name $inst] ($master) has no Liberty view, so no power"
    }
    incr physical_only
    continue
  }
  dict set standard_cells [get_full_name $inst] $inst
}

set registers [dict create]
foreach inst [all_registers -cells] {
  set master [get_property $inst ref_name]
  if {$master ni $macro_masters && ![string match ICG* $master]} {
    dict set registers [get_full_name $inst] 1
  }
}

# Walk the clock network from both clock ports through buffers, inverters and
# clock gates. A register is behind a gate if any gate lies on its clock path.
set network [dict create]
set gates_reached [dict create]
set gated_registers [dict create]
set plain_registers [dict create]
set stray [dict create]
set seen [dict create]
set queue [list [list [get_nets clk] 0 clk] [list [get_nets apb_pclk] 0 apb_pclk]]
set plain_by_port [dict create clk 0 apb_pclk 0]
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net gated port
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set master [get_property $inst ref_name]
    set pin_name [get_property $pin lib_pin_name]
    if {$master in $macro_masters} {
      continue
    }
    set follow -1
    if {[string match ICG* $master] && $pin_name eq "CLK"} {
      dict set gates_reached $name 1
      set follow 1
    } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
      dict set network $name $gated
      set follow $gated
    } elseif {[dict exists $registers $name] && $pin_name eq "CLK"} {
      if {$gated} {
        dict set gated_registers $name 1
      } else {
        dict set plain_registers $name 1
        dict incr plain_by_port $port
      }
    } else {
      dict set stray $name "$master/$pin_name"
    }
    if {$follow >= 0} {
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        set output_net [get_nets -of_objects $output]
        if {$output_net ne ""} {
          lappend queue [list $output_net $follow $port]
        }
      }
    }
  }
}
if {[dict size $stray] > 0} {
  fail "the clock network reaches cells that are neither buffers, gates nor register clock pins: [dict get $stray]"
}

# parts, the first that fits
set part_names {tree delay gates plain gated hold rest}
array set part_titles {
  tree  "clock tree buffers"
  delay "delay-chain buffers"
  gates "clock gates"
  plain "registers without a gate"
  gated "registers behind a gate"
  hold  "hold buffers"
  rest  "other logic and buffers"
}
foreach part $part_names {
  set members($part) {}
}
set unreached_registers 0
set hold_not_buffer 0
set tree_behind_gate {}
dict for {name inst} $standard_cells {
  set master [get_property $inst ref_name]
  if {[regexp {(^|/)clkdelay} $name]} {
    set part delay
  } elseif {[string match clkbuf* $name] || [dict exists $network $name]} {
    set part tree
    if {[dict exists $network $name] && [dict get $network $name]} {
      lappend tree_behind_gate $inst
    }
  } elseif {[string match ICG* $master]} {
    set part gates
  } elseif {[dict exists $gated_registers $name]} {
    set part gated
  } elseif {[dict exists $registers $name]} {
    set part plain
    if {![dict exists $plain_registers $name]} {
      incr unreached_registers
    }
  } elseif {[regexp {(^|/)(hold|scan_hold)} $name]} {
    set part hold
    if {![get_property $inst is_buffer]} {
      incr hold_not_buffer
    }
  } else {
    set part rest
  }
  lappend members($part) $inst
}
set tree_unnamed 0
dict for {name position} $network {
  if {![string match clkbuf* $name] && ![regexp {(^|/)clkdelay} $name]} {
    incr tree_unnamed
  }
}

# Power of a set from report_power -instances: three header lines, then one
# line a cell. Every line must parse and the count must match.
proc set_power {instances file} {
  set sums [list 0.0 0.0 0.0 0.0]
  if {[llength $instances] == 0} {
    return $sums
  }
  report_power -instances $instances -digits 9 > $file
  set lines [split [string trimright [read [set handle [open $file]]][close $handle] \n] \n]
  if {![string match ---* [lindex $lines 2]]} {
    fail "no header in $file"
  }
  set rows [lrange $lines 3 end]
  if {[llength $rows] != [llength $instances]} {
    fail "$file holds [llength $rows] cells, not [llength $instances]"
  }
  set number {[-+]?[0-9.]+(?:e[-+]?[0-9]+)?}
  foreach row $rows {
    if {![regexp "^\\s*($number)\\s+($number)\\s+($number)\\s+($number)\\s+\\S" $row -> internal switching leakage total]} {
      fail "unparsed line in $file: $row"
    }
    set sums [list [expr {[lindex $sums 0] + $internal}] [expr {[lindex $sums 1] + $switching}] \
      [expr {[lindex $sums 2] + $leakage}] [expr {[lindex $sums 3] + $total}]]
  }
  return $sums
}

proc mw {watts} {
  format %.3f [expr {1000.0 * $watts}]
}

# one run a VCD, in the order idle, quarter, workload
set text [list \
  "Standard-cell power by class at TT: [file tail $odb], $wires, $clocks." \
  "Clock network walked from clk and apb_pclk: [dict size $network] buffers and inverters, [dict size $gates_reached] gates, [dict size $gated_registers] registers behind a gate, [dict size $plain_registers] without ([dict get $plain_by_port clk] on clk, [dict get $plain_by_port apb_pclk] on apb_pclk)." \
  "Not reached from a clock port: $unreached_registers registers. Tree buffers not named clkbuf: $tree_unnamed. Hold-named cells that are no buffer: $hold_not_buffer." \
  "Physical-only cells (tap, filler) without power: $physical_only." \
  ""]
puts [join $text \n]
set row_format "%-28s %7s %9s %9s %9s %9s %6s"
set run_titles {idle idle quarter quarter workload sustained}
array set figures {}
foreach run {idle quarter workload} vcd $vcds {
  read_vcd -scope trace_top/tb/dut $vcd
  set annotation_file [file join $report_dir $run.annotation]
  report_activity_annotation > $annotation_file
  set annotation [read [set handle [open $annotation_file]]][close $handle]
  set counted 0
  set annotated 0
  foreach {line origin count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $annotation] {
    incr counted $count
    if {$origin eq "vcd"} {
      set annotated $count
    }
  }
  if {$counted == 0} {
    fail "no pin count in $annotation_file"
  }
  if {$annotated < 0.95 * $counted} {
    fail "the $run VCD annotates only $annotated of $counted pins"
  }

  # groups as the power check sums them
  set groups_file [file join $report_dir $run.rpt]
  report_power -digits 6 > $groups_file
  set report [read [set handle [open $groups_file]]][close $handle]
  set groups_total 0.0
  set groups_leakage 0.0
  foreach group {Sequential Combinational Clock} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
      fail "no $group line in $groups_file"
    }
    set groups_total [expr {$groups_total + $total}]
    set groups_leakage [expr {$groups_leakage + $leakage}]
  }

  # parts
  set sums [list 0.0 0.0 0.0 0.0]
  set cell_count 0
  set table {}
  lappend table "[dict get $run_titles $run] ([file tail $vcd], $annotated of $counted pins from the VCD)"
  lappend table [format $row_format part cells "int mW" "sw mW" "leak mW" "total mW" share]
  foreach part $part_names {
    set power [set_power $members($part) [file join $report_dir ${run}_$part.rpt]]
    set figures($run,$part) $power
    set count [llength $members($part)]
    incr cell_count $count
    foreach index {0 1 2 3} {
      lset sums $index [expr {[lindex $sums $index] + [lindex $power $index]}]
    }
    lappend table [format $row_format $part_titles($part) $count \
      [mw [lindex $power 0]] [mw [lindex $power 1]] [mw [lindex $power 2]] [mw [lindex $power 3]] \
      [format %.1f%% [expr {100.0 * [lindex $power 3] / $groups_total}]]]
  }
  lappend table [format $row_format "sum of parts" $cell_count \
    [mw [lindex $sums 0]] [mw [lindex $sums 1]] [mw [lindex $sums 2]] [mw [lindex $sums 3]] ""]
  set difference_pct [expr {100.0 * ([lindex $sums 3] - $groups_total) / $groups_total}]
  lappend table [format $row_format "report_power groups" "" "" "" [mw $groups_leakage] [mw $groups_total] ""]
  lappend table [format "Sum of parts against the groups: %+.3f%% (limit %.1f%%)." $difference_pct $tolerance_pct]
  set behind [set_power $tree_behind_gate [file join $report_dir ${run}_tree_behind_gate.rpt]]
  set tree $figures($run,tree)
  lappend table [format "Clock tree buffers behind a gate: %d cells, %s mW. Ahead of the gates: %d cells, %s mW." \
    [llength $tree_behind_gate] [mw [lindex $behind 3]] \
    [expr {[llength $members(tree)] - [llength $tree_behind_gate]}] [mw [expr {[lindex $tree 3] - [lindex $behind 3]}]]]
  set plain $figures($run,plain)
  lappend table [format "Registers without a gate: internal %s mW of %s mW (%.1f%%)." \
    [mw [lindex $plain 0]] [mw [lindex $plain 3]] [expr {100.0 * [lindex $plain 0] / max([lindex $plain 3], 1e-30)}]]
  lappend table [format "Leakage of all standard cells: %s mW." [mw [lindex $sums 2]]]
  lappend table ""
  puts [join $table \n]
  lappend text {*}$table
  if {abs($difference_pct) > $tolerance_pct} {
    fail [format "the parts of the %s run sum to %s mW, the report_power groups to %s mW (%+.3f%%, limit %.1f%%)" \
      $run [mw [lindex $sums 3]] [mw $groups_total] $difference_pct $tolerance_pct]
  }
}

# totals side by side
set summary [list [format "%-28s %9s %9s %9s" "total mW" idle quarter sustained]]
foreach part $part_names {
  lappend summary [format "%-28s %9s %9s %9s" $part_titles($part) \
    [mw [lindex $figures(idle,$part) 3]] [mw [lindex $figures(quarter,$part) 3]] [mw [lindex $figures(workload,$part) 3]]]
}
lappend summary "" "PASS power parts: every run's parts sum to its report_power groups within $tolerance_pct%"
puts [join $summary \n]
lappend text {*}$summary

set handle [open $result w]
puts $handle [join $text \n]
close $handle
puts "power parts: table in $result"
