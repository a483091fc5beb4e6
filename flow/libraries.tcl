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
    read_liberty [file join $platform_dir lib NLDM $master.lib]
  }
}

# wire parasitics and layers for estimates before routing
proc set_routing_estimates {} {
  global root_dir platform_dir signal_layers clock_layers
  source [file join $platform_dir setRC.tcl]
  source [file join $root_dir flow wire_rc.tcl]
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}
