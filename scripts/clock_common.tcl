# Inputs, clock-tree walk and timing sessions of clock_correlation.tcl and clock_derate_fit.tcl

set script_name [file rootname [file tail $script_file]]
set root_dir [file dirname [file dirname $script_file]]
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 4
}
source [file join $root_dir flow libraries.tcl]
source [file join $root_dir flow plan.tcl]

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts stderr "Error: $::script_name: $message"
  exit 1
}

# inputs, by default the checkout's own build
set build_dir [file join $root_dir build blaj_bsa]
set global_db [file normalize [setting CLOCK_GLOBAL_DB [file join $build_dir global_routed.odb]]]
set final_db [file normalize [setting CLOCK_FINAL_DB [file join $build_dir final.odb]]]
set final_spef(SS) [file normalize [setting CLOCK_SPEF_SS [file join $build_dir final_ss.spef]]]
set final_spef(FF) [file normalize [setting CLOCK_SPEF_FF [file join $build_dir final_ff.spef]]]
set clock_ports {clk apb_pclk}

proc check_inputs {files} {
  foreach file $files {
    if {![file readable $file]} {
      fail "missing input $file"
    }
  }
}

# The clock network as placed: every net reached from the clock ports through
# buffers and clock gates, and the clock pins where it ends. Each net keeps the
# gate and the branch buffer it sits behind.
proc walk_clock_tree {} {
  global clock_ports
  set block [ord::get_db_block]
  set nets {}
  set sinks {}
  set queue {}
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "clock port $port not found"
    }
    lappend queue [list [$bterm getNet] $port $port - - $port]
  }
  while {[llength $queue]} {
    lassign [lindex $queue 0] net driver master gate branch root
    set queue [lrange $queue 1 end]
    set rule [$net getNonDefaultRule]
    set rule [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend loads $pin
      if {[string match ICG* $cell] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      if {[regexp {^(BUF|ICG)} $cell]} {
        set next_gate $gate
        set next_branch $branch
        if {[string match ICG* $cell]} {
          set next_gate [$inst getName]
          lappend sinks [list $pin ICG $cell $root $gate $branch]
        }
        if {[regexp {^clkbuf_(plain|macro)} [$inst getName]]} {
          set next_branch [$inst getName]
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] "[$inst getName]/[[$output getMTerm] getName]" \
              $cell $next_gate $next_branch $root]
          }
        }
      } elseif {[regexp {^(INV|HB)} $cell]} {
        fail "unexpected cell $cell in the clock network at $pin"
      } else {
        set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
        lappend sinks [list $pin $kind $cell $root $gate $branch]
      }
    }
    lappend nets [list [$net getName] [$net getSigType] $rule $driver $master $gate $branch $root $loads]
  }
  return [list $nets $sinks]
}

# The database escapes brackets in names, the timer does not.
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc rise_arrivals {pin} {
  set row {}
  foreach property {arrival_max_rise arrival_min_rise slew_max_rise} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      fail "no $property at [get_full_name $pin]"
    }
    lappend row [format %.3f $value]
  }
  return $row
}

# One corner's Liberty, then the database, the constraints and the parasitics:
# final.odb with its extraction, or global_routed.odb with the global-route
# estimate, whose SPEF goes to estimate_spef if one is named.
proc read_view {parasitics corner {estimate_spef ""}} {
  global root_dir global_db final_db final_spef
  read_timing_views $corner
  read_db [expr {$parasitics eq "extracted" ? $final_db : $global_db}]
  set ::sta_input_port_default_clock 1
  set ::clock_tree_built 1
  read_sdc [file join $root_dir constraints func.sdc]
  if {$parasitics eq "extracted"} {
    read_spef $final_spef($corner)
  } else {
    set_routing_estimates
    estimate_parasitics -global_routing {*}[expr {$estimate_spef eq "" ? "" : [list -spef_file $estimate_spef]}]
  }
}

# Worst path of every endpoint for each check, with the capture clock pin
proc write_worst_paths {file checks} {
  set channel [open $file w]
  puts $channel "check\tstartpoint\tendpoint\tcapture_clock_pin\tslack"
  foreach {check delay} $checks {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
      set capture [get_property $path endpoint_clock_pin]
      set capture [expr {$capture eq "" ? "-" : [get_full_name $capture]}]
      puts $channel [join [list $check [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] $capture \
        [format %.3f [get_property $path slack]]] "\t"]
    }
  }
  close $channel
}

# One OpenROAD session a timing view, started together and awaited together.
# A session fails on its exit status or on an error line in its log.
proc run_sessions {args} {
  global script_file log_dir
  set sessions {}
  foreach view $args {
    lassign $view source corner
    set log [file join $log_dir ${source}_[string tolower $corner].log]
    puts "running $source at $corner, log in $log"
    set command [list env CLOCK_STEP=timing CLOCK_SOURCE=$source CLOCK_CORNER=$corner \
      openroad -no_init -threads $::env(THREADS) -exit $script_file >& $log]
    lappend sessions [list [open |$command w] $log [clock seconds]]
  }
  foreach session $sessions {
    lassign $session channel log started
    if {[catch {close $channel} message]} {
      fail "session failed ($message), see $log"
    }
    set text [exec cat $log]
    if {[regexp -line {^(Error|\[ERROR).*$} $text line]} {
      fail "$line, see $log"
    }
    puts "finished $log in [expr {[clock seconds] - $started}] s"
  }
}
