# Worst setup and hold slack at the memory macros' pins, one mode and corner a
# session, on the final database with its extracted parasitics. The macros'
# arcs come from the kit's typical view with the SDC's corner derates, as
# sign-off times them.

set root_dir [file normalize [file join [file dirname [info script]] ..]]
set mode $::env(MODE)
set corner [string toupper $::env(CORNER)]
set platform_dir $::env(PLATFORM_DIR)

foreach file [list $::env(ODB) $::env(SPEF) [file join $root_dir constraints $mode.sdc]] {
  if {![file exists $file]} {
    puts "memory_slack: $file not found"
    exit 1
  }
}

# standard cells and the kit's macro views of this corner
set lib_dir [file join $platform_dir lib NLDM]
foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain -directory $lib_dir asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib*]]
    if {![llength $found]} {
      puts "memory_slack: no $group $flavor Liberty at $corner"
      exit 1
    }
    read_liberty [lindex $found 0]
  }
}
set macros {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
foreach macro $macros {
  read_liberty [file join $lib_dir $macro.lib]
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc [file join $root_dir constraints $mode.sdc]

# macro instances, their data inputs and their clock pins
set instances {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $macros} {
    lappend instances [$inst getName]
  }
}
if {[llength $instances] != 7} {
  puts "memory_slack: [llength $instances] memory macros found, 7 expected"
  exit 1
}
set inputs {}
set clocks {}
foreach name $instances {
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin is_clock]} {
      lappend clocks $pin
    } else {
      lappend inputs $pin
    }
  }
}

proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return [list "none" ""]
  }
  set path [lindex $paths 0]
  return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

puts "memory_slack $mode $corner"
foreach {label kind args} [list \
  "setup at macro inputs" max [list -to $inputs] \
  "hold at macro inputs" min [list -to $inputs] \
  "setup from macro outputs" max [list -from $clocks] \
  "hold from macro outputs" min [list -from $clocks]] {
  lassign [worst $kind {*}$args] slack endpoint
  puts [format "%-26s %8s ps  %s" $label $slack $endpoint]
  if {$slack eq "none"} {
    set missing 1
  }
}
if {[info exists missing]} {
  puts "memory_slack: a group has no timed path"
  exit 1
}
