# Clock insertion delay and skew of the final database at one corner, for the
# chip's tree, which balances every tile on them

set root_dir [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(CORNER)
set result [file join $::env(CHECKS) clock_insertion_$corner.txt]
set report [file join $::env(CHECKS) clock_insertion_$corner.rpt]
file mkdir $::env(CHECKS)

source [file join [file dirname [info script]] verdict.tcl]

foreach file [list $::env(ODB) $::env(SPEF) [file join $root_dir constraints func.sdc]] {
  if {![file exists $file]} {
    verdict "FAIL clock_insertion $corner: $file not found"
  }
}
source [file join $root_dir flow libraries.tcl]
if {[catch {read_timing_views [string toupper $corner]} message]} {
  verdict "FAIL clock_insertion $corner: no Liberty views of corner $corner: $message"
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# Clocks and case analysis of the functional mode, propagated, without
# derates. The clock pins see a sharp edge first, as the timing models assume,
# and then the specification's port driver.
set channel [open [file join $root_dir constraints func.sdc]]
set constraints [read $channel]
close $channel
set drive ""
foreach line [split $constraints \n] {
  if {[regexp {^(create_clock|set_case_analysis) } $line]} {
    eval $line
  }
  regexp {^set_driving_cell (.+) \[all_inputs\]} $line -> drive
}
if {[llength [all_clocks]] == 0 || $drive eq ""} {
  verdict "FAIL clock_insertion $corner: no clock or no port driver in constraints/func.sdc"
}
set_propagated_clock [all_clocks]

# Sinks: register and macro clock pins, not the clock gates, whose outputs
# carry the clock on
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  set gate 0
  foreach output [get_pins -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {$gate} {
    continue
  }
  set kind [expr {[[$instance cell] name] in $macro_masters ? "macros" : "registers"}]
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] [list $kind $pin]
  }
}

proc insertion {pins} {
  set values {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
      return {}
    }
    lappend values [sta::time_sta_ui [$path arrival]]
  }
  return $values
}

proc summary {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set handle [open $report w]
puts $handle [format "%-6s %-10s %-10s %6s %8s %8s %8s %8s" clock "pin edge" sinks count minimum mean maximum skew]
set figures {}
set faults {}
foreach edge {sharp driven} {
  if {$edge eq "driven"} {
    foreach clock [all_clocks] {
      set_driving_cell {*}$drive [get_ports [get_full_name [lindex [get_property $clock sources] 0]]]
    }
  }
  sta::find_timing
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $sinks $name]} {
      lappend faults "no register clock pin on $name"
      continue
    }
    set all {}
    foreach kind {registers macros} {
      set pins [lmap sink [dict get $sinks $name] {if {[lindex $sink 0] ne $kind} continue; lindex $sink 1}]
      if {[llength $pins] == 0} {
        continue
      }
      set values [insertion $pins]
      if {[llength $values] != [llength $pins]} {
        lappend faults "$name $kind unclocked at some pins"
        continue
      }
      lassign [summary $values] minimum mean maximum
      puts $handle [format "%-6s %-10s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $name $edge $kind [llength $values] \
        $minimum $mean $maximum [expr {$maximum - $minimum}]]
      if {$edge eq "sharp"} {
        lappend figures [format "%s %s %d %.0f/%.0f/%.0f" $name $kind [llength $values] $minimum $mean $maximum]
      }
      lappend all {*}$values
    }
    if {[llength $all]} {
      lassign [summary $all] minimum mean maximum
      puts $handle [format "%-6s %-10s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $name $edge all [llength $all] \
        $minimum $mean $maximum [expr {$maximum - $minimum}]]
      if {$edge eq "sharp"} {
        lappend figures [format "%s skew %.0f" $name [expr {$maximum - $minimum}]]
      } else {
        lappend figures [format "%s mean %.0f behind the port driver" $name $mean]
      }
    }
  }
}
close $handle

if {[llength $faults]} {
  verdict "FAIL clock_insertion $corner: [join $faults {; }]"
}
verdict "PASS clock_insertion $corner: ps from the clock pin, minimum/mean/maximum, [join $figures {, }]; [file tail $::env(ODB)], [file tail $::env(SPEF)]"
