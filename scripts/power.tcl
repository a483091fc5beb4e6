# Standard-cell power at TT of the idle, quarter-load and sustained runs
set idle_limit_pct 15.0
set quarter_limit_pct 40.0
set checks_dir $::env(CHECKS)
set result [file join $checks_dir power.txt]

source [file join [file dirname [info script]] verdict.tcl]

set odb $::env(ODB)
set spef $::env(SPEF)
foreach file [list $odb {*}$::env(POWER_VCDS)] {
  if {![file exists $file]} {
    verdict "FAIL power: $file not found"
  }
}

# The kit's Liberty has timing groups on output ports, which STA-1212 reports thousands of times.
suppress_message STA 1212

# design, typical Liberty of the three flavours and of the macros
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
if {[catch {
  read_db $odb
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob -directory $lib_dir asap7sc7p5t_${group}_${flavor}_TT_nldm_2*.lib*]]
      read_liberty [lindex $found 0]
    }
  }
  foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty [file join $lib_dir $macro.lib]
  }

  # Once the tree is built, the clk port drives its root buffer alone. With
  # ideal clocks the power engine would take the clock's zero transition at
  # every tree and register clock pin, so the clocks are propagated.
  set clock_loads [get_pins -of_objects [get_nets clk] -filter "direction == input"]
  set ::clock_tree_built [expr {[llength $clock_loads] == 1}]
  read_sdc [file join $::env(ROOT) constraints func.sdc]
} message]} {
  verdict "FAIL power: the design cannot be loaded: $message"
}

# Wires come from the extracted SPEF, or else are estimated from placement.
if {[file exists $spef]} {
  read_spef $spef
  set wires "parasitics from [file tail $spef]"
} else {
  source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]
  estimate_parasitics -placement
  set wires "no SPEF, parasitics estimated from placement"
}
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
puts "power: $wires, $clocks"

# one run a VCD, in the order idle, quarter, workload
set figures {}
foreach run {idle quarter workload} vcd $::env(POWER_VCDS) {
  read_vcd -scope trace_top/tb/dut $vcd
  set annotation_file [file join $checks_dir power $run.annotation]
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
    verdict "FAIL power: no pin count in $annotation_file"
  }
  set report_file [file join $checks_dir power $run.rpt]
  report_power -digits 6 > $report_file
  set report [read [set handle [open $report_file]]][close $handle]
  puts $report
  set groups [dict create]
  foreach group {Sequential Combinational Clock} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
      verdict "FAIL power: no $group line in $report_file"
    }
    dict set groups $group $total
  }
  set cells_mw [expr {1000.0 * ([dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock])}]
  dict set figures $run $cells_mw
  puts [format "power %s: standard cells %.3f mW, %d of %d pins from the VCD" $run $cells_mw $annotated $counted]
  if {$annotated < 0.95 * $counted} {
    verdict "FAIL power: the $run VCD annotates only $annotated of $counted pins, so the netlist simulated is not [file tail $odb]"
  }
}

set sustained [dict get $figures workload]
if {$sustained <= 0.0} {
  verdict "FAIL power: the sustained run gives no power"
}
set idle_pct [expr {100.0 * [dict get $figures idle] / $sustained}]
set quarter_pct [expr {100.0 * [dict get $figures quarter] / $sustained}]
set summary [format "idle %.3f mW (%.1f%%, limit %.0f%%), quarter %.3f mW (%.1f%%, limit %.0f%%), sustained %.3f mW; TT, standard cells, %s, %s, %s" \
  [dict get $figures idle] $idle_pct $idle_limit_pct [dict get $figures quarter] $quarter_pct $quarter_limit_pct \
  $sustained [file tail $odb] $wires $clocks]
if {[info exists ::env(BENCH_FAILURE)] && $::env(BENCH_FAILURE) ne ""} {
  verdict "FAIL power: $::env(BENCH_FAILURE); $summary"
}
if {$idle_pct <= $idle_limit_pct && $quarter_pct <= $quarter_limit_pct} {
  verdict "PASS power: $summary"
}
verdict "FAIL power: $summary"
