# Kit views and build paths shared by the stages

set root_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file join $root_dir build blaj_bsa]
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

set vt_flavors {R L SL}

# The platform bars the fractional drives to ease routing, and DFFHQx4 has no
# scan equivalent.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}
set memory_masters {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}

proc read_physical_views {} {
  global platform_dir vt_flavors memory_masters
  read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
  foreach flavor $vt_flavors {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
  }
  foreach master $memory_masters {
    read_lef [file join $platform_dir lef $master.lef]
  }
}

# corner is SS, TT or FF, as the kit's Liberty file names have it
proc read_timing_views {corner} {
  global platform_dir vt_flavors memory_masters
  foreach flavor $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set pattern asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*
      set found [glob -directory [file join $platform_dir lib NLDM] $pattern]
      read_liberty [lindex [lsort $found] 0]
    }
  }
  foreach master $memory_masters {
    read_liberty -min [memory_timing_view $master $corner min]
    read_liberty -max [memory_timing_view $master $corner max]
  }
  set ::memory_views_scaled 1
}

# The memory macros have only a typical view. The flow times several corners
# in one session, where a derate cannot differ by corner, so each corner gets
# an early (min) and a late (max) copy of the view, scaled by the kit's ratio
# to TT (constraints/memory_scale.tcl) where that is pessimistic: the late
# copy's delays by the larger of the ratio and 1, the early copy's by the
# smaller, and the checks of both by the larger. The SDC then adds only the
# margin (constraints/memory_derates.tcl). Slews and power stay as they are.
proc memory_timing_view {master corner side} {
  global platform_dir build_dir root_dir
  source [file join $root_dir constraints memory_scale.tcl]
  set ratios [dict get $memory_scale $corner]
  set pick [expr {$side eq "min" ? "min" : "max"}]
  set factors [dict create \
    delay [expr "${pick}(1.0, [dict get $ratios delay])"] \
    setup [expr {max(1.0, [dict get $ratios setup])}] \
    hold [expr {max(1.0, [dict get $ratios hold])}]]
  set view_name [string tolower ${corner}_$side]

  set channel [open [file join $platform_dir lib NLDM $master.lib]]
  set lines [split [read $channel] \n]
  close $channel

  set scaled {}
  set type ""
  set factor ""
  set in_values 0
  foreach line $lines {
    if {[regexp {^\s*library\s*\(\s*(\w+)\s*\)} $line -> name]} {
      regsub $name $line ${name}_$view_name line
    }
    regexp {timing_type\s*:\s*"?(\w+)} $line -> type
    if {[regexp {^\s*(\w+)\s*\(\s*\w*\s*\)\s*\{} $line -> group]} {
      set factor ""
      switch -- $group {
        cell_rise - cell_fall {
          if {$type ne "rising_edge"} {
            error "memory_timing_view: $master has a $group table in a $type arc"
          }
          set factor [dict get $factors delay]
        }
        rise_constraint - fall_constraint {
          switch -- $type {
            setup_rising { set factor [dict get $factors setup] }
            hold_rising { set factor [dict get $factors hold] }
            default { error "memory_timing_view: $master has a $type check" }
          }
        }
      }
    }
    if {$factor ne "" && [regexp {\mvalues\s*\(} $line]} {
      set in_values 1
    }
    if {$in_values && ![regexp {index_} $line]} {
      set head ""
      regexp {^(.*?values\s*\()(.*)$} $line -> head line
      set out $head
      while {[regexp {^([^"]*)"([^"]*)"(.*)$} $line -> before numbers line]} {
        set values {}
        foreach number [split $numbers ,] {
          lappend values [format %.4f [expr {[string trim $number] * $factor}]]
        }
        append out $before "\"[join $values {, }]\""
      }
      append out $line
      if {[regexp {\)} $line]} {
        set in_values 0
        set factor ""
      }
      set line $out
    }
    lappend scaled $line
  }

  set folder [file join $build_dir memory_views]
  file mkdir $folder
  set path [file join $folder ${master}_$view_name.lib]
  set channel [open $path.new w]
  puts -nonewline $channel [join $scaled \n]
  close $channel
  file rename -force $path.new $path
  return $path
}

# wire parasitics and layers for estimates before routing
proc set_routing_estimates {} {
  global root_dir platform_dir signal_layers clock_layers
  source [file join $platform_dir setRC.tcl]
  source [file join $root_dir flow wire_rc.tcl]
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}
