# Clock arrivals at every clock pin and clock-net parasitics, global-route estimate against extraction
# Usage: [CLOCK_GLOBAL_DB= CLOCK_FINAL_DB= CLOCK_SPEF_SS= CLOCK_SPEF_FF= CLOCK_OUT=] openroad -no_init -exit scripts/clock_correlation.tcl

set script_file [file normalize [info script]]
source [file join [file dirname $script_file] clock_common.tcl]
source [file join [file dirname $script_file] routed_wire.tcl]

set out_dir [file normalize [setting CLOCK_OUT [file join $root_dir build clock_correlation]]]
set log_dir [file join $out_dir logs]
set analysis [file join [file dirname $script_file] clock_correlation.py]
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

set step [setting CLOCK_STEP ""]

# one timing view a session
if {$step eq "timing"} {
  set source $::env(CLOCK_SOURCE)
  set corner $::env(CLOCK_CORNER)
  set tag ${source}_[string tolower $corner]
  read_view $source $corner [file join $out_dir estimate_[string tolower $corner].spef]

  lassign [walk_clock_tree] tree_nets tree_sinks
  set sta_nets [dict create]
  foreach net [get_nets *] {
    dict set sta_nets [plain_name [get_full_name $net]] $net
  }
  set scene [sta::cmd_scene]

  # tree nets, their pins' arrivals and the timer's loads
  set net_file [open [file join $out_dir $tag.nets] w]
  set pin_file [open [file join $out_dir $tag.pins] w]
  puts $net_file "net\tsigtype\trule\tdriver\tcell\tgate\tbranch\troot\twire_cap\tpin_cap\tloads"
  puts $pin_file "pin\tarrival_max\tarrival_min\tslew_max"
  foreach entry $tree_nets {
    lassign $entry name sigtype rule driver cell gate branch root loads
    if {![dict exists $sta_nets [plain_name $name]]} {
      fail "net $name is not known to the timer"
    }
    set net [dict get $sta_nets [plain_name $name]]
    puts $net_file [join [list $name $sigtype $rule $driver $cell $gate $branch $root \
      [format %.4f [expr {[sta::Net_wire_capacitance $net $scene max] * 1e15}]] \
      [format %.4f [expr {[sta::Net_pin_capacitance $net $scene max] * 1e15}]] \
      [join $loads { }]] "\t"]
    foreach pin [get_pins -of_objects $net] {
      puts $pin_file [join [concat [list [get_full_name $pin]] [rise_arrivals $pin]] "\t"]
    }
    if {$driver in $clock_ports} {
      puts $pin_file [join [concat [list $driver] [rise_arrivals [sta::get_port_pin [get_ports $driver]]]] "\t"]
    }
  }
  close $net_file
  close $pin_file

  set sink_file [open [file join $out_dir $tag.sinks] w]
  puts $sink_file "pin\tkind\tcell\troot\tgate\tbranch"
  foreach entry $tree_sinks {
    puts $sink_file [join $entry "\t"]
  }
  close $sink_file

  write_worst_paths [file join $out_dir $tag.paths] {hold min setup max}

  # Estimated length per layer of every tree net: with 1 fF/um on one layer
  # and almost nothing on the others, a net's wire capacitance reads its
  # estimated length there.
  if {$source eq "estimate" && $corner eq "SS"} {
    foreach layer $layers {
      foreach other $layers {
        set_layer_rc -layer $other -resistance 1e-9 -capacitance 1e-9
      }
      set_layer_rc -layer $layer -resistance 1e-9 -capacitance 1.0
      estimate_parasitics -global_routing
      foreach entry $tree_nets {
        set net [dict get $sta_nets [plain_name [lindex $entry 0]]]
        lappend length([lindex $entry 0]) \
          [format %.3f [expr {[sta::Net_wire_capacitance $net $scene max] * 1e15}]]
      }
    }
    set channel [open [file join $out_dir estimate_lengths.tsv] w]
    puts $channel [join [concat net $layers] "\t"]
    foreach entry $tree_nets {
      puts $channel [join [concat [list [lindex $entry 0]] $length([lindex $entry 0])] "\t"]
    }
    close $channel
  }

  if {$source eq "extracted" && $corner eq "SS"} {
    set block [ord::get_db_block]
    set channel [open [file join $out_dir routed_lengths.tsv] w]
    puts $channel [join [concat net $layers vias] "\t"]
    foreach entry $tree_nets {
      set net [$block findNet [lindex $entry 0]]
      if {[$net getWire] eq "NULL"} {
        fail "clock net [lindex $entry 0] has no routed wire"
      }
      lassign [routed_wire $net] lengths vias
      set row [list [lindex $entry 0]]
      foreach layer $layers {
        lappend row [format %.3f [dict get $lengths $layer]]
      }
      lappend row [tcl::mathop::+ {*}[dict values $vias]]
      puts $channel [join $row "\t"]
    }
    close $channel
  }
  exit
}

# the sessions, two at a time
check_inputs [list $global_db $final_db $final_spef(SS) $final_spef(FF) $analysis]
file mkdir $out_dir $log_dir
foreach corner {SS FF} {
  run_sessions [list estimate $corner] [list extracted $corner]
}
if {[catch {exec python3 $analysis $out_dir $final_spef(SS) >@ stdout 2>@ stderr} message]} {
  fail "analysis failed: $message"
}
