# Scan chains in clock order, once the clock trees stand. Stitched by
# location alone, nine links in ten of release_3's chains joined flops on
# different branches of the tree, whose arrivals differ by more than a link's
# delay, and 12,268 of its 13,490 hold buffers sat on scan inputs. The clk
# flops are taken group by group (the flops behind each clock gate or each
# cluster buffer of the ungated flops), the groups in serpentine order of
# their centres and each group's flops in serpentine order, and cut again
# into seven chains of the same lengths. Chain 7, the pclk flops, stays.

# The clock gate or cluster buffer that a clock pin sits behind
proc clock_group {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return root
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]] || [regexp {^clkbuf_plain_[0-9]+$} $name]} {
      return $name
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The flop whose scan input a net reaches, directly or through buffers, and
# the net at that scan input
proc next_scan_flop {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list [$iterm getInst] $net]
    }
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set found [next_scan_flop [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
      if {[llength $found]} {
        return $found
      }
    }
  }
  return {}
}

# A chain's flops from its scan input, and the net at its first scan input
proc chain_flops {block index} {
  set flops {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set head ""
  while {1} {
    set found [next_scan_flop $net 4]
    if {![llength $found]} {
      break
    }
    lassign $found flop si_net
    if {$head eq ""} {
      set head $si_net
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return [list $head $flops]
}

# The chain's end on a scan output, through the port's own buffers: the
# first buffer behind the port that drives nothing else takes the new net.
proc connect_scan_out {block index net} {
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set input ""
  set port_net [$scan_out getNet]
  while {$port_net ne "NULL" && [llength [$port_net getITerms]] == 1} {
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set port_net [$input getNet]
  }
  if {$input eq ""} {
    $scan_out disconnect
    $scan_out connect $net
  } else {
    $input disconnect
    $input connect $net
  }
}

proc restitch_scan_chains {block core_chains} {
  set dbu [$block getDbUnitsPerMicron]
  set heads {}
  set chains {}
  for {set index 0} {$index <= $core_chains} {incr index} {
    lassign [chain_flops $block $index] head flops
    if {$head eq "" || ![llength $flops]} {
      error "scan: chain $index could not be traced"
    }
    lappend heads $head
    lappend chains $flops
  }

  # groups in serpentine order of their centres, in 20 um columns
  set groups [dict create]
  foreach flop [concat {*}[lrange $chains 0 end-1]] {
    dict lappend groups [clock_group [$flop findITerm CLK]] $flop
  }
  set keyed {}
  dict for {group members} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [$flop getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set column [expr {int($sum_x / [llength $members] / (20 * $dbu))}]
    set y [expr {$sum_y / [llength $members]}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $group]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[serpentine_order [dict get $groups [lindex $item 2]] 5.4 $dbu]
  }
  set length [expr {int(ceil(double([llength $ordered]) / $core_chains))}]
  set new_chains {}
  for {set index 0} {$index < $core_chains} {incr index} {
    lappend new_chains [move_legal_end [lrange $ordered [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]]
  }
  lappend new_chains [lindex $chains end]

  # Link delays of the old order go; the heads keep their delay stages.
  foreach inst [$block getInsts] {
    if {![regexp {^scan_hold_[0-9]+$} [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set feeds_stage 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [regexp {^scan_hold_} [[$iterm getInst] getName]]} {
        set feeds_stage 1
      }
    }
    if {[lsearch -exact $heads $output] >= 0 || $feeds_stage} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }

  set crossings {0 0}
  set index 0
  foreach chain $chains new $new_chains head $heads {
    foreach flops [list $chain $new] slot {0 1} {
      set previous ""
      foreach flop $flops {
        if {$previous ne "" && [clock_group [$flop findITerm CLK]] ne [clock_group [$previous findITerm CLK]]} {
          lset crossings $slot [expr {[lindex $crossings $slot] + 1}]
        }
        set previous $flop
      }
    }
    set net $head
    foreach flop $new {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $output connect $net
      }
    }
    connect_scan_out $block $index $net
    incr index
  }

  # scan-only nets left without a load
  foreach net [$block getNets] {
    if {[string match *_scan [$net getName]] && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      [lindex [$net getITerms] 0] disconnect
      odb::dbNet_destroy $net
    }
  }
  puts [format "scan chains in clock order: %d clock groups, links between groups %d before and %d after, chains of %s flops" \
    [dict size $groups] {*}$crossings [join [lmap chain $new_chains {llength $chain}] {, }]]
}
