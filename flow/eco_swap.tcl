# Threshold-voltage swaps on the routed database, which change no wire.
#
# The kit's three flavours of a cell share its outline and pins, so a cell
# can take another flavour in place, and the routes stay as they are. The
# ECO first tries these swaps; only what they leave goes to the resizer and
# the router again.
#
# A faster flavour drives harder: it sharpens a slow edge and shortens a
# path. A slower one lengthens a path that misses hold.

set vt_order {R L SL}

# The same cell one flavour faster (step 1) or slower (step -1), or "".
proc vt_neighbour {master step} {
  global vt_order
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch $vt_order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $vt_order]} {
    return ""
  }
  set other [[ord::get_db] findMaster "$stem[lindex $vt_order $index]"]
  return [expr {$other eq "NULL" ? "" : $other}]
}

# Swaps an instance one flavour along, and returns its old master or "".
proc vt_step {inst step} {
  set master [$inst getMaster]
  set other [vt_neighbour $master $step]
  if {$other eq ""} {
    return ""
  }
  swap_master $inst $other
  return $master
}

# A dont-touch cell (the trees' buffers and the clock gates) takes the swap
# too, since its outline and pins stay; it is dont-touch again after it.
proc swap_master {inst master} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $held
}

proc pin_slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# The cell that drives the net of a pin
proc driver_inst {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

# The failing paths of a corner, each as its end pin and the cells that
# drive along it, from its start. They are read out before any swap, since
# a swap leaves the timer's path objects stale.
proc failing_paths {delay scene} {
  set items {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set insts {}
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
        lappend insts [$iterm getInst]
      }
    }
    lappend items [list [get_property $path endpoint] $insts]
  }
  return $items
}

# Slew: every pin over the Liberty limit gets its net's driver one flavour
# faster, up to two steps.
proc swap_for_slew {report} {
  set swapped 0
  for {set round 0} {$round < 2} {incr round} {
    set pins {}
    sta::with_output_to_variable text {report_check_types -max_slew -violators}
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $text] {
      lappend pins $name
    }
    if {![llength $pins]} {
      break
    }
    set done [dict create]
    foreach name $pins {
      set inst [driver_inst [get_pins $name]]
      if {$inst eq "NULL" || [dict exists $done $inst]} {
        continue
      }
      dict set done $inst 1
      if {[vt_step $inst 1] ne ""} {
        incr swapped
        puts $report "slew: [$inst getName] to [[$inst getMaster] getName]"
      }
    }
  }
  return $swapped
}

# Setup at SS: along each failing path, from its end back, cells go one
# flavour faster until the path passes by 2 ps.
proc swap_for_setup {report} {
  set swapped 0
  foreach item [failing_paths max ss] {
    lassign $item end insts
    foreach inst [lreverse $insts] {
      set now [find_timing_paths -path_delay max -scenes ss -to $end]
      if {![llength $now] || [get_property [lindex $now 0] slack] >= 2.0} {
        break
      }
      if {[vt_step $inst 1] ne ""} {
        incr swapped
        puts $report "setup: [$inst getName] to [[$inst getMaster] getName] for [get_full_name $end]"
      }
    }
  }
  return $swapped
}

# Hold at FF and SS: along each failing path, cells other than registers go one
# flavour slower, each only if setup stays met everywhere (or no worse where
# it was not), until the path passes by 2 ps.
proc swap_for_hold {report} {
  set swapped 0
  foreach item [concat [failing_paths min ff] [failing_paths min ss]] {
    lassign $item end insts
    foreach inst $insts {
      set now [find_timing_paths -path_delay min -to $end]
      if {![llength $now] || [get_property [lindex $now 0] slack] >= 2.0} {
        break
      }
      if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      set setup_before [sta::worst_slack_cmd max]
      set old [vt_step $inst -1]
      if {$old eq ""} {
        continue
      }
      set setup [sta::worst_slack_cmd max]
      if {$setup < min(0.0, $setup_before)} {
        swap_master $inst $old
        continue
      }
      incr swapped
      puts $report "hold: [$inst getName] to [[$inst getMaster] getName] for [get_full_name $end]"
    }
  }
  return $swapped
}

# Clock pins of registers over 50 ps at SS: the leaf buffer one flavour
# faster, up to two steps.
proc swap_for_clock {report} {
  set swapped 0
  for {set round 0} {$round < 2} {incr round} {
    set done [dict create]
    foreach pin [all_registers -clock_pins] {
      if {[[[sta::sta_to_db_pin $pin] getInst] isBlock] || [pin_slew $pin] <= 50.0} {
        continue
      }
      set inst [driver_inst $pin]
      if {$inst eq "NULL" || [dict exists $done $inst]} {
        continue
      }
      dict set done $inst 1
      if {[vt_step $inst 1] ne ""} {
        incr swapped
        puts $report "clock: [$inst getName] to [[$inst getMaster] getName]"
      }
    }
  }
  return $swapped
}
