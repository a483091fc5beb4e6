# Wire estimate on global routes against extraction, and the fit of flow/wire_rc.tcl
# RC_OUT names the output folder. RC_GLOBAL_DB, RC_ROUTED_DB and RC_SPEF default to
# route_3's files in build/blaj_bsa, RC_RUN to route_3; RC_NETS lists nets to trace.

set script_file [file normalize [info script]]
set root_dir [file dirname [file dirname $script_file]]
set platform_dir $::env(PLATFORM_DIR)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
source [file join $root_dir flow plan.tcl]
source [file join [file dirname $script_file] routed_wire.tcl]

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set build_dir [file join $root_dir build blaj_bsa]
set out_dir [file normalize $::env(RC_OUT)]
set global_db [file normalize [setting RC_GLOBAL_DB [file join $build_dir global_routed.odb]]]
set routed_db [file normalize [setting RC_ROUTED_DB [file join $build_dir routed.odb]]]
set routed_spef [file normalize [setting RC_SPEF [file join $build_dir eco_routed.spef]]]
set run_name [setting RC_RUN route_3]
set fitter [file join [file dirname $script_file] rc_correlation.py]
set layers {M2 M3 M4 M5 M6 M7}

# one corner a session, as sign-off times them, so that every pin
# property read below belongs to that corner
proc read_corner {corner} {
  global platform_dir
  foreach flavor {R L SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [glob -directory [file join $platform_dir lib NLDM] \
        asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*]
      read_liberty [lindex [lsort $found] 0]
    }
  }
  foreach master {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty [file join $platform_dir lib NLDM $master.lib]
  }
}

proc routing_estimates {wire_rc} {
  global platform_dir signal_layers clock_layers
  source [file join $platform_dir setRC.tcl]
  if {$wire_rc ne ""} {
    source $wire_rc
  }
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

proc write_netlist {file} {
  set block [ord::get_db_block]
  set channel [open $file w]
  puts $channel "instances\t[llength [$block getInsts]]"
  puts $channel "nets\t[llength [$block getNets]]"
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    puts $channel "[$net getName]\t[join [lsort $pins] { }]"
  }
  close $channel
}

proc run_step {step label args} {
  global script_file threads
  set log [file join $::out_dir logs $label.log]
  set command [list env RC_STEP=$step]
  foreach {name value} $args {
    lappend command $name=$value
  }
  lappend command openroad -no_init -threads $threads -exit $script_file
  puts "running $label"
  if {[catch {exec {*}$command > $log 2>@1} message]} {
    puts "step $step failed, see $log"
    exit 1
  }
}

set step [setting RC_STEP ""]

# estimator lengths: with a unit capacitance on one layer and almost none
# on the others, a net's wire capacitance reads its length on that layer
if {$step eq "lengths"} {
  read_db $global_db
  read_corner SS
  write_netlist [file join $out_dir global_netlist.tsv]

  set channel [open [file join $out_dir pin_caps.tsv] w]
  foreach net [[ord::get_db_block] getNets] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
      if {![info exists pin_cap($key)]} {
        set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
        set pin_cap($key) [expr {$lib_pin eq "" ? 0.0 : [get_property $lib_pin capacitance]}]
      }
      puts $channel "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]\t$pin_cap($key)"
    }
  }
  close $channel

  routing_estimates ""
  set nets [get_nets *]
  set scene [sta::cmd_scene]
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    foreach other {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
      set_layer_rc -layer $other -resistance 1e-9 -capacitance 1e-9
    }
    set_layer_rc -layer $layer -resistance 1e-9 -capacitance 1.0
    estimate_parasitics -global_routing
    foreach net $nets {
      lappend length([get_full_name $net]) \
        [format %.4f [expr {[sta::Net_wire_capacitance $net $scene max] * 1e15}]]
    }
  }
  set channel [open [file join $out_dir estimate_lengths.tsv] w]
  puts $channel "net\tM1\tM2\tM3\tM4\tM5\tM6\tM7\tM8\tM9"
  foreach net $nets {
    puts $channel [join [concat [list [get_full_name $net]] $length([get_full_name $net])] "\t"]
  }
  close $channel
  exit
}

# estimator Elmore terms: the fitted capacitances, a unit resistance on one
# layer at a time, then the platform's vias alone
if {$step eq "resistance"} {
  read_db $global_db
  read_corner SS
  routing_estimates ""
  array set via_r {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03 V7 8.20E-03 V8 6.30E-03}
  set channel [open [file join $out_dir capacitance.tsv]]
  foreach line [split [string trim [read $channel]] \n] {
    set wire_c([lindex $line 0]) [lindex $line 1]
  }
  close $channel
  foreach via [array names via_r] {
    set_layer_rc -via $via -resistance 1e-9
  }
  foreach unit $layers {
    foreach layer $layers {
      set_layer_rc -layer $layer -resistance [expr {$layer eq $unit ? 1.0 : 1e-9}] -capacitance $wire_c($layer)
    }
    estimate_parasitics -global_routing -spef_file [file join $out_dir units $unit.spef]
  }
  foreach layer $layers {
    set_layer_rc -layer $layer -resistance 1e-9 -capacitance $wire_c($layer)
  }
  foreach via [array names via_r] {
    set_layer_rc -via $via -resistance $via_r($via)
  }
  estimate_parasitics -global_routing -spef_file [file join $out_dir units vias.spef]
  exit
}

# Timing tables of one corner: per net the driver, its slew, the worst load
# slew and wire delay and the setup slack there; per endpoint the slacks;
# per register clock pin the latency; the slew and capacitance checks.
if {$step eq "timing"} {
  set tag $::env(RC_TAG)
  set corner $::env(RC_CORNER)
  set spef [setting RC_TIMING_SPEF ""]
  read_db $::env(RC_DB)
  read_corner $corner
  set sta_input_port_default_clock 1
  set ::clock_tree_built 1
  read_sdc [file join $root_dir constraints func.sdc]
  routing_estimates [setting RC_WIRE_RC ""]
  if {$spef ne ""} {
    read_spef $spef
  } elseif {$tag eq "after" && $corner eq "SS"} {
    estimate_parasitics -global_routing -spef_file [file join $out_dir timing after_ss.spef]
  } else {
    estimate_parasitics -global_routing
  }
  set prefix [file join $out_dir timing ${tag}_[string tolower $corner]]

  set channel [open $prefix.summary w]
  puts $channel "setup\t[sta::time_sta_ui [sta::worst_slack_cmd max]]"
  puts $channel "hold\t[sta::time_sta_ui [sta::worst_slack_cmd min]]"
  close $channel

  set scene [sta::cmd_scene]
  set channel [open $prefix.nets w]
  foreach net [get_nets *] {
    set drivers [sta::net_driver_pins $net]
    set loads [sta::net_load_pins $net]
    if {[llength $drivers] != 1 || [llength $loads] == 0} {
      continue
    }
    set driver [lindex $drivers 0]
    set driver_slew [expr {max([get_property $driver slew_max_rise], [get_property $driver slew_max_fall])}]
    set driver_rise [get_property $driver arrival_max_rise]
    set driver_fall [get_property $driver arrival_max_fall]
    set worst_slew -1.0
    set worst_pin ""
    set worst_delay 0.0
    foreach load $loads {
      set slew [expr {max([get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $load
      }
      foreach {from to} [list $driver_rise [get_property $load arrival_max_rise] \
                             $driver_fall [get_property $load arrival_max_fall]] {
        if {[string is double -strict $from] && [string is double -strict $to]
            && abs($from) < 1e6 && abs($to) < 1e6} {
          set worst_delay [expr {max($worst_delay, $to - $from)}]
        }
      }
    }
    set slack [get_property $worst_pin slack_max]
    puts $channel [join [list [get_full_name $net] [llength $loads] [get_full_name $driver] \
      $driver_slew [get_full_name $worst_pin] $worst_slew $worst_delay $slack \
      [expr {[sta::Net_wire_capacitance $net $scene max] * 1e15}] \
      [expr {[sta::Net_pin_capacitance $net $scene max] * 1e15}]] "\t"]
  }
  close $channel

  set channel [open $prefix.endpoints w]
  foreach pin [sta::endpoints] {
    puts $channel [join [list [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]] "\t"]
  }
  close $channel

  set channel [open $prefix.clock_pins w]
  foreach pin [all_registers -clock_pins] {
    puts $channel [join [list [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] "\t"]
  }
  close $channel

  report_check_types -max_slew -max_capacitance -max_count 20000 > $prefix.checks
  exit
}

# routed wire length per layer and vias per cut layer of every signal net
if {$step eq "geometry"} {
  read_db $routed_db
  write_netlist [file join $out_dir routed_netlist.tsv]
  set channel [open [file join $out_dir routed_geometry.tsv] w]
  puts $channel "net\tpins\tM1\tM2\tM3\tM4\tM5\tM6\tM7\tV1\tV2\tV3\tV4\tV5\tV6"
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    lassign [routed_wire $net] lengths vias
    set row [list [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]]
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      lappend row [dict get $lengths $layer]
    }
    foreach cut {V1 V2 V3 V4 V5 V6} {
      lappend row [dict get $vias $cut]
    }
    puts $channel [join $row "\t"]
  }
  close $channel
  exit
}

# the sequence, one session a step
file mkdir $out_dir [file join $out_dir logs] [file join $out_dir units] [file join $out_dir timing]
foreach file [list $global_db $routed_db $routed_spef] {
  if {![file exists $file]} {
    puts "missing input $file"
    exit 1
  }
}

run_step lengths lengths
run_step geometry geometry
exec python3 $fitter capacitance $out_dir $routed_spef >@ stdout 2>@ stderr
run_step resistance resistance
exec python3 $fitter resistance $out_dir $routed_spef $run_name >@ stdout 2>@ stderr

foreach corner {SS FF} {
  set name [string tolower $corner]
  run_step timing extracted_$name RC_TAG extracted RC_CORNER $corner RC_DB $routed_db RC_TIMING_SPEF $routed_spef
  run_step timing before_$name RC_TAG before RC_CORNER $corner RC_DB $global_db
  run_step timing after_$name RC_TAG after RC_CORNER $corner RC_DB $global_db \
    RC_WIRE_RC [file join $out_dir wire_rc.tcl]
}
exec python3 $fitter report $out_dir $routed_spef {*}[setting RC_NETS ""] >@ stdout 2>@ stderr
