# Clock-tree derates fitted on a run's global-route estimate against its extraction, then checked
# Usage: CLOCK_RUN=name [CLOCK_DERATE_FILE= CLOCK_DERATE_OUT= CLOCK_PHASES= CLOCK_GLOBAL_DB= ...] openroad -no_init -exit scripts/clock_derate_fit.tcl

set script_file [file normalize [info script]]
source [file join [file dirname $script_file] clock_common.tcl]

set out_dir [file normalize [setting CLOCK_DERATE_OUT [file join $root_dir build clock_derate_fit]]]
set log_dir [file join $out_dir logs]
set derate_file [file normalize [setting CLOCK_DERATE_FILE [file join $out_dir clock_derates.tcl]]]
set fit_script [file join [file dirname $script_file] clock_derate_fit.py]

set step [setting CLOCK_STEP ""]

# One timing view a session. The derate file is sourced in every view: the
# estimate and extracted views take the version with unit factors, which
# gives the SDC's own derates and the class of every tree cell.
if {$step eq "timing"} {
  set source $::env(CLOCK_SOURCE)
  set corner $::env(CLOCK_CORNER)
  set tag ${source}_[string tolower $corner]
  read_view [expr {$source eq "extracted" ? "extracted" : "estimate"}] $corner
  set started [clock milliseconds]
  source [expr {$source eq "derated" ? $derate_file : [file join $out_dir clock_derates_unit.tcl]}]
  puts [format "clock_derate_fit: derate file took %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

  set sta_nets [dict create]
  foreach net [get_nets *] {
    dict set sta_nets [plain_name [get_full_name $net]] $net
  }
  set block [ord::get_db_block]

  # stages: driver, its input and output pins, its net and the net's loads
  set stage_file [open [file join $out_dir $tag.stages] w]
  set pin_file [open [file join $out_dir $tag.pins] w]
  puts $stage_file "class\tdriver\tcell\trule\tinput\toutput\tnet\tloads"
  puts $pin_file "pin\tarrival_max\tarrival_min\tslew_max"
  set stages {}
  foreach {name entry} $::clock_derate_cells {
    lassign $entry class master input output net_name rule
    lappend stages [list $class $name $master $rule "$name/$input" "$name/$output" $net_name]
  }
  foreach port $clock_ports {
    set db_net [[$block findBTerm $port] getNet]
    set net_name [plain_name [$db_net getName]]
    set rule [expr {[$db_net getNonDefaultRule] eq "NULL" ? "default" : [[$db_net getNonDefaultRule] getName]}]
    lappend stages [list port_$port $port $port $rule $port $port $net_name]
  }
  foreach stage $stages {
    lassign $stage class name master rule input output net_name
    if {![dict exists $sta_nets [plain_name $net_name]]} {
      fail "net $net_name is not known to the timer"
    }
    set loads {}
    set net [dict get $sta_nets [plain_name $net_name]]
    foreach pin [get_pins -of_objects $net] {
      puts $pin_file [join [concat [list [get_full_name $pin]] [rise_arrivals $pin]] "\t"]
      if {[get_property $pin direction] eq "input"} {
        lappend loads [get_full_name $pin]
      }
    }
    if {$name in $clock_ports} {
      puts $pin_file [join [concat [list $name] [rise_arrivals [sta::get_port_pin [get_ports $name]]]] "\t"]
    }
    puts $stage_file [join [list $class $name $master $rule $input $output $net_name [join $loads { }]] "\t"]
  }
  close $stage_file
  close $pin_file

  set sink_file [open [file join $out_dir $tag.sinks] w]
  puts $sink_file "pin\tkind\tcell\troot\tgate\tbranch"
  foreach entry [lindex [walk_clock_tree] 1] {
    puts $sink_file [join [lreplace $entry 0 0 [plain_name [lindex $entry 0]]] "\t"]
  }
  close $sink_file

  write_worst_paths [file join $out_dir $tag.paths] {hold min}

  set scene [sta::cmd_scene]
  set summary [open [file join $out_dir $tag.summary] w]
  puts $summary "quantity\tvalue"
  puts $summary [format "worst_hold\t%.3f" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  puts $summary [format "worst_setup\t%.3f" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  close $summary
  exit
}

# the sessions, two at a time
set phases [setting CLOCK_PHASES "measure validate"]
check_inputs [list $global_db $final_db $final_spef(SS) $final_spef(FF) $fit_script]
if {"measure" in $phases} {
  if {[setting CLOCK_RUN ""] eq ""} {
    fail "CLOCK_RUN must name the run whose databases are read, for the derate file's header"
  }
} else {
  check_inputs [list $derate_file]
}
file mkdir $out_dir $log_dir

proc run_python {args} {
  global fit_script
  if {[catch {exec python3 $fit_script {*}$args >@ stdout 2>@ stderr} message]} {
    fail "clock_derate_fit.py $args failed: $message"
  }
}

if {"measure" in $phases} {
  run_python unit $out_dir
  foreach corner {SS FF} {
    run_sessions [list estimate $corner] [list extracted $corner]
  }
  run_python fit $out_dir $derate_file $::env(CLOCK_RUN) $global_db $final_db $final_spef(SS) $final_spef(FF)
}
if {"validate" in $phases} {
  run_sessions {derated SS} {derated FF}
  run_python report $out_dir $derate_file
}
