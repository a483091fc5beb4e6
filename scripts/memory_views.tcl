# The flow's scaled memory views against the kit's typical view with the
# SDC's corner derates, which is how sign-off times the macros. On a netlist
# of one instance of each macro, SIDE=kit or SIDE=flow writes the clock-to-
# output and the setup and hold checks at one corner, and SIDE=compare
# judges that both sides agree at SS and FF.

set root_dir [file normalize [file join [file dirname [info script]] ..]]
set side $::env(SIDE)
set checks $::env(CHECKS)
set result [file join $checks memory_views.txt]
source [file join [file dirname [info script]] verdict.tcl]
set macros {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
set tolerance 0.1

if {$side eq "compare"} {
  set worst 0.0
  set count 0
  set lines {}
  foreach corner {SS FF} {
    foreach part {kit flow} {
      set file [file join $checks memory_views_${part}_$corner.txt]
      if {![file exists $file]} {
        verdict "FAIL memory_views: $file not found"
      }
      set channel [open $file]
      set figures($part) [dict create]
      foreach line [split [string trim [read $channel]] \n] {
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
          verdict "FAIL memory_views: unparsed line in $file: $line"
        }
        dict set figures($part) {*}$line
      }
      close $channel
    }
    if {[lsort [dict keys $figures(kit)]] ne [lsort [dict keys $figures(flow)]] || ![dict size $figures(kit)]} {
      verdict "FAIL memory_views: the figures at $corner differ in their names or are missing"
    }
    set corner_worst 0.0
    dict for {name value} $figures(kit) {
      set difference [expr {abs($value - [dict get $figures(flow) $name])}]
      set corner_worst [expr {max($corner_worst, $difference)}]
      if {$difference > $tolerance} {
        lappend lines "$corner $name kit [format %.2f $value] flow [format %.2f [dict get $figures(flow) $name]]"
      }
      incr count
    }
    set worst [expr {max($worst, $corner_worst)}]
  }
  if {[llength $lines]} {
    verdict "FAIL memory_views: [llength $lines] of $count figures differ by more than $tolerance ps: [join [lrange $lines 0 4] {; }]"
  }
  verdict [format "PASS memory_views: %d figures at SS and FF, scaled views against the kit's view with corner derates, largest difference %.2f ps (tolerance %.1f ps)" \
    $count $worst $tolerance]
}

set corner $::env(CORNER)
set platform_dir $::env(PLATFORM_DIR)
set kit_dir [expr {[info exists ::env(KIT_LIB_DIR)] ? $::env(KIT_LIB_DIR) : [file join $platform_dir lib NLDM]}]
set out [file join $checks memory_views_${side}_$corner.txt]
file delete $out

source [file join $root_dir flow libraries.tcl]
set build_dir $checks
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach macro $macros {
  read_lef [file join $platform_dir lef $macro.lef]
}

# a netlist of one macro of each kind, every pin on a port of its own
set clock_pins {clk rclk wclk}
set ports {clk}
set declarations {"  input clk;"}
set instances {}
foreach macro $macros {
  set widths [dict create]
  set master [[ord::get_db] findMaster $macro]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set index 0
    regexp {^(\w+)\[(\d+)\]$} $name -> name index
    set width [expr {$index + 1}]
    if {![dict exists $widths $name] || [lindex [dict get $widths $name] 0] < $width} {
      dict set widths $name [list $width [string tolower [$mterm getIoType]]]
    }
  }
  set connections {}
  dict for {name found} $widths {
    lassign $found width direction
    if {$name in $clock_pins} {
      lappend connections ".$name\(clk)"
      continue
    }
    set port ${macro}_$name
    lappend ports $port
    lappend declarations "  $direction \[[expr {$width - 1}]:0\] $port;"
    lappend connections ".$name\($port)"
  }
  lappend instances "  $macro u_$macro ([join $connections {, }]);"
}
set verilog [file join $checks memory_views_$side.v]
set channel [open $verilog w]
puts $channel "module memory_views ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel [join $instances \n]
puts $channel "endmodule"
close $channel

# the sequential cells give the session its corner
if {$side eq "kit"} {
  read_liberty [lindex [lsort [glob -directory [file join $platform_dir lib NLDM] asap7sc7p5t_SEQ_RVT_${corner}_nldm_*.lib*]] 0]
  foreach macro $macros {
    read_liberty [file join $kit_dir $macro.lib]
  }
} elseif {$side eq "flow"} {
  read_timing_views $corner
} else {
  verdict "FAIL memory_views: SIDE must be kit, flow or compare"
}
read_verilog $verilog
link_design memory_views

create_clock -name clk -period 1000 [get_ports clk]
set data_inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]
source [file join $root_dir constraints memory_derates.tcl]

# Slack of the first bit of each pin, which gives the clock-to-output at an
# output port and the setup or hold check at an input
set channel [open $out w]
foreach macro $macros {
  foreach pin [get_pins u_$macro/*] {
    set name [get_full_name $pin]
    if {![regexp {(\[0\]|[a-z_])$} $name] || [get_property $pin is_clock]} continue
    set direction [get_property $pin direction]
    foreach kind {max min} {
      if {$direction eq "output"} {
        set paths [find_timing_paths -through $pin -path_delay $kind]
      } else {
        set paths [find_timing_paths -to $pin -path_delay $kind]
      }
      if {![llength $paths]} {
        close $channel
        verdict "FAIL memory_views $side $corner: no $kind path at $name"
      }
      puts $channel "$name/$kind [get_property [lindex $paths 0] slack]"
    }
  }
}
close $channel
puts "memory_views $side $corner: [get_full_name [lindex [get_libs *] end]] and others, figures in $out"
